s/retained_lines > retain_peak;/retained_lines < retain_peak;/

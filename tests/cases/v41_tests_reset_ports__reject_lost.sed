/^  assign reject = !enable_wide\[append_queue\] || /s/!enable_wide\[append_queue\] || //

# release 2.1's layout netlist with the data inputs of peak bit 0's next-value gate swapped: the
# peak keeps the copy and takes its own value
/spare_15_13 (/,/\.Y(/{
s/\.A2(rp_copy0_qn)/.A2(rp_peak0)/
t
s/\.B2(rp_peak0)/.B2(rp_copy0_qn)/
}

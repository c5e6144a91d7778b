# The registers of the patched RTL that release 2.1's spare flops hold, by the net that each flop
# drives in the plan (eco/retain_peak_spares.py); the equivalence proof of the layout names the flops
# after them. A flop may hold its register's complement: the peak flops and the read marker do.
rp_copy0_qn   u_regs.u_core.retained_lines_q[0]
rp_copy1_qn   u_regs.u_core.retained_lines_q[1]
rp_copy2_qn   u_regs.u_core.retained_lines_q[2]
rp_copy3_qn   u_regs.u_core.retained_lines_q[3]
rp_copy4_qn   u_regs.u_core.retained_lines_q[4]
rp_copy5_qn   u_regs.u_core.retained_lines_q[5]
rp_copy6_qn   u_regs.u_core.retained_lines_q[6]
rp_copy7_qn   u_regs.u_core.retained_lines_q[7]
rp_peak0      u_regs.u_core.retain_peak[0]
rp_peak1      u_regs.u_core.retain_peak[1]
rp_peak2      u_regs.u_core.retain_peak[2]
rp_peak3      u_regs.u_core.retain_peak[3]
rp_peak4      u_regs.u_core.retain_peak[4]
rp_peak5      u_regs.u_core.retain_peak[5]
rp_peak6      u_regs.u_core.retain_peak[6]
rp_peak7      u_regs.u_core.retain_peak[7]
rp_peak_read  u_regs.u_core.peak_read

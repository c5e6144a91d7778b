# both tops arrive flattened, with the cut modules as blackboxes
proc
opt_clean
memory -nomap -nordff
memory_map
opt_clean

# unspecified values (out-of-range reads) are zero in both copies alike
setundef -zero

# cut instances become ports, their inputs compared and their outputs shared
expose -evert t:mlw_*
write_json cut.json

# each register becomes a pair of ports, its value in and its next value out
expose -evert-dff t:$dff
opt_clean
select -assert-none t:mlw_* t:$dff t:$mem_v2 t:$mem
write_json state.json
write_rtlil copies.il

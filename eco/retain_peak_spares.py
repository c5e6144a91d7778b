# RETAIN_PEAK made of release 2.0's spare cells (specification, section Spare cell ECO of release 2.1)

# leaves: name -> (name, register or port, source, width)
LEAVES = {
    "head": ("head", "reg", "u_commit.retain_head", 8),
    "tail": ("tail", "reg", "u_framer.retain_tail", 8),
    "state": ("state", "reg", "u_regs.u_core.state", 2),
    "register": ("register", "reg", "u_regs.u_core.access_register", 4),
    "write": ("write", "reg", "u_regs.u_core.access_write", 1),
    "ready": ("ready", "reg", "u_regs.u_fabric_ready_sync.stage2", 1),
    "stage2": ("stage2", "reg", "u_core_reset_sync.stage2", 1),
    "scan_mode": ("scan_mode", "port", "scan_mode", 1),
    "core_rst_n": ("core_rst_n", "port", "core_rst_n", 1),
    "fabric_rst_n": ("fabric_rst_n", "port", "fabric_rst_n", 1),
}
for bit in range(2, 12):
    LEAVES[f"h{bit}"] = (f"h{bit}", "port", f"ahb_haddr[{bit}]", 1)

# a tap takes the nearest net with at least this much setup slack (ps) in release 2.0, since the
# new branch slows every released path through the net
TAP_SLACK = 150.0

# taps whose only nets have less slack than that; the count copy and the decode take them anyway
TAP_SLACK_WAIVED = {
    "~count6": "bit 6 of the count exists only on its full adder's sum output",
    "register_2": "bit 2 of the register number exists in true form on one net only",
}

# taps: existing nets by function of the leaves; "~name" takes the complement
TAPS = {f"count{bit}": (["head", "tail"], f"(tail - head) >> {bit}") for bit in range(8)}
TAPS.update({
    "decode": (["state"], "state == 1"),
    "register_01": (["register"], "(register & 3) == 1"),
    "register_2": (["register"], "register >> 2"),
    "register_not_3": (["register"], "(register >> 3) ^ 1"),
    "not_write": (["write"], "write ^ 1"),
    "not_ready": (["ready", "scan_mode", "fabric_rst_n"], "(fabric_rst_n if scan_mode else ready) ^ 1"),
    "reset": (["stage2", "scan_mode", "core_rst_n"], "(core_rst_n if scan_mode else stage2) ^ 1"),
    "h8_9_zero": (["h8", "h9"], "(h8 | h9) == 0"),
    "h6_7_zero": (["h6", "h7"], "(h6 | h7) == 0"),
})
for bit in (2, 3, 4, 5, 10, 11):
    TAPS[f"h{bit}"] = ([f"h{bit}"], f"h{bit}")

# cells: (cluster, type, output net, inputs); "low" is the cluster's tie. No TIEHI is used: an
# unconnected tie cell of release 2.0 reads as an added cell once it is wired
CELLS = [
    # AHB decode: bit 2 of the address reads 0 at 0x024, so 0x024 decodes as a core register like
    # 0x020, and only request_register[0] keeps the real bit
    (20, "NOR2", "rp_addr_11_10_zero", {"A": "h11", "B": "h10"}),
    (20, "NOR2", "rp_addr_4_3_zero", {"A": "h4", "B": "h3"}),
    (20, "NAND2", "rp_addr_high_set", {"A": "rp_addr_11_10_zero", "B": "h8_9_zero"}),
    (20, "NAND2", "rp_addr_low_set", {"A": "rp_addr_4_3_zero", "B": "h6_7_zero"}),
    (21, "NOR2", "rp_addr_others_zero", {"A": "rp_addr_high_set", "B": "rp_addr_low_set"}),
    (20, "INV", "rp_addr2_n", {"A": "h2"}),
    (20, "AOI21", "rp_addr2", {"A1": "rp_addr_others_zero", "A2": "h5", "B": "rp_addr2_n"}),

    # register core decode: register 5 in the decode state, its registered copy for the read, and the
    # enable, low in a clearing write and in reset
    (13, "NAND2", "rp_decode_01_n", {"A": "decode", "B": "register_01"}),
    (13, "NAND2", "rp_decode_23_n", {"A": "register_2", "B": "register_not_3"}),
    (13, "NOR2", "rp_select", {"A": "rp_decode_01_n", "B": "rp_decode_23_n"}),
    (13, "NOR2", "rp_write_ready", {"A": "not_write", "B": "not_ready"}),
    (13, "AOI21", "rp_enable_unbuffered", {"A1": "rp_select", "A2": "rp_write_ready", "B": "reset"}),
    (13, "BUF", "rp_enable", {"A": "rp_enable_unbuffered"}),
    (13, "INV", "rp_select_n", {"A": "rp_select"}),
    (21, "DFF", "rp_peak_read", {"D": "rp_select_n"}),
    (21, "BUF", "rp_peak_read_buffered", {"A": "rp_peak_read"}),
]

# count copy: the subtractor's full adders drive little, so the bits that travel far are taken
# through a cell near them first; "true" marks a flop that takes the count itself, whose QN is then
# the inverted copy
COPY = {
    0: (10, "~count0", None, False),
    1: (10, "~count1", None, False),
    2: (11, "count2", (14, "INV"), False),
    3: (11, "count3", (10, "INV"), False),
    4: (13, "count4", (14, "BUF"), True),
    5: (13, "count5", (14, "BUF"), True),
    6: (14, "~count6", None, False),
    7: (14, "count7", None, True),
}
PEAK_CLUSTER = {0: 15, 1: 15, 2: 16, 3: 16, 4: 18, 5: 18, 6: 19, 7: 19}
FAR_COPIES = {4, 5}

for bit in range(8):
    cluster, source, isolation, takes_true = COPY[bit]
    if isolation:
        CELLS.append((isolation[0], isolation[1], f"rp_count{bit}_driven", {"A": source}))
        source = f"rp_count{bit}_driven"
    CELLS.append((cluster, "DFF", f"rp_copy{bit}_qn", {"D": source}))

    # the copy in both polarities at the peak's cluster; a copy that travels far leaves its cluster
    # through an inverter, which drives the wire better than the flop
    peak_cluster = PEAK_CLUSTER[bit]
    if bit in FAR_COPIES:
        copy, copy_n = f"rp_copy{bit}", f"rp_copy{bit}_n"
        CELLS.append((cluster, "INV", copy, {"A": f"rp_copy{bit}_qn"}))
        CELLS.append((peak_cluster, "INV", copy_n, {"A": copy}))
    elif takes_true:
        copy_n, copy = f"rp_copy{bit}_qn", f"rp_copy{bit}"
        CELLS.append((peak_cluster, "INV", copy, {"A": copy_n}))
    else:
        copy, copy_n = f"rp_copy{bit}_qn", f"rp_copy{bit}_n"
        CELLS.append((peak_cluster, "INV", copy_n, {"A": copy}))

    # borrow of peak - copy, a majority of (~copy, peak, borrow in), with no borrow into bit 0; the
    # last borrow is low where the copy exceeds the peak
    peak = f"rp_peak{bit}"
    if bit == 0:
        CELLS.append((peak_cluster, "NOR2", "rp_stage0_greater", {"A": copy_n, "B": peak}))
        CELLS.append((peak_cluster, "INV", "rp_borrow0", {"A": "rp_stage0_greater"}))
    elif bit in (1, 2, 4, 6):
        carry = f"rp_borrow{bit - 1}"
        CELLS.append((peak_cluster, "NAND2", f"rp_stage{bit}_and_n", {"A": copy_n, "B": peak}))
        CELLS.append((peak_cluster, "OAI21", f"rp_stage{bit}_carry_n", {"A1": copy_n, "A2": peak, "B": carry}))
        CELLS.append((peak_cluster, "NAND2", f"rp_borrow{bit}",
                      {"A": f"rp_stage{bit}_and_n", "B": f"rp_stage{bit}_carry_n"}))
    else:
        carry = f"rp_borrow{bit - 1}"
        CELLS.append((peak_cluster, "NOR2", f"rp_stage{bit}_or_n", {"A": copy_n, "B": peak}))
        CELLS.append((peak_cluster, "AOI21", f"rp_stage{bit}_carry_n", {"A1": copy_n, "A2": peak, "B": carry}))
        CELLS.append((peak_cluster, "NOR2", f"rp_borrow{bit}",
                      {"A": f"rp_stage{bit}_or_n", "B": f"rp_stage{bit}_carry_n"}))

    # next value, inverted into the flop, whose QN is the peak bit
    CELLS.append((peak_cluster, "AOI22", f"rp_peak{bit}_d", {"A1": "rp_take", "A2": copy, "B1": "rp_keep", "B2": peak}))
    CELLS.append((peak_cluster, "DFF", peak, {"D": f"rp_peak{bit}_d"}))

# take the copy where it exceeds the peak, keep the peak otherwise, and neither (0) in a clearing
# write or reset; an AO22 with one pair tied low is the AND gate
CELLS += [
    (19, "INV", "rp_borrow7_n", {"A": "rp_borrow7"}),
    (19, "AO22", "rp_take_unbuffered", {"A1": "rp_enable", "A2": "rp_borrow7_n", "B1": "low", "B2": "low"}),
    (18, "AO22", "rp_keep_unbuffered", {"A1": "rp_enable", "A2": "rp_borrow7", "B1": "low", "B2": "low"}),
    (18, "BUF", "rp_take", {"A": "rp_take_unbuffered"}),
    (18, "BUF", "rp_keep", {"A": "rp_keep_unbuffered"}),
]

# peak bits whose read OR lies far from their cluster go through a buffer
FAR_READS = {0: 15, 2: 16}
for bit, cluster in FAR_READS.items():
    CELLS.append((cluster, "BUF", f"rp_peak{bit}_buffered", {"A": f"rp_peak{bit}"}))

# the sum output of a full adder drives little, so the copy's branch on it is kept short and low
ROUTE_LIMITS = {"~count6": ("M2-M4", 18.0)}

# read data: in the cycle after the decode of register 5, which loads 0 into response_data, each
# of bits 7 to 0 takes its own value ORed with the peak bit, through the hold input of its data gate;
# where that input carries the inverted value (bits 0 and 2), it takes the NOR of value and term
READ = {0: (20, "-"), 1: (23, "+"), 2: (21, "-"), 3: (14, "+"), 4: (14, "+"), 5: (22, "+"), 6: (21, "+"), 7: (22, "+")}
def peak_read_source(bit):
    return f"rp_peak{bit}_buffered" if bit in FAR_READS else f"rp_peak{bit}"


REWIRES = [{"loads_of": "h2", "except_feeding": "u_regs.u_ahb.request_register[0]/D", "signal": "rp_addr2"}]
for bit, (cluster, polarity) in READ.items():
    register = f"u_regs.u_core.response_data[{bit}]"
    if polarity == "+":
        CELLS.append((cluster, "AOI21", f"rp_read{bit}_n", {"A1": "rp_peak_read_buffered", "A2": peak_read_source(bit), "B": f"hold:{register}"}))
        CELLS.append((cluster, "INV", f"rp_read{bit}", {"A": f"rp_read{bit}_n"}))
    else:
        CELLS.append((cluster, "INV", f"rp_value{bit}", {"A": f"~value:{register}"}))
        CELLS.append((cluster, "AOI21", f"rp_read{bit}", {"A1": "rp_peak_read_buffered", "A2": peak_read_source(bit), "B": f"rp_value{bit}"}))
    REWIRES.append({"hold_of": register, "polarity": polarity, "signal": f"rp_read{bit}"})

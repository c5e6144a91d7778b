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
}
for bit in range(2, 12):
    LEAVES[f"h{bit}"] = (f"h{bit}", "port", f"ahb_haddr[{bit}]", 1)

# taps: existing nets by function of the leaves; "~name" takes the complement
TAPS = {f"count{bit}": (["head", "tail"], f"(tail - head) >> {bit}") for bit in range(8)}
TAPS.update({
    "decode": (["state"], "state == 1"),
    "register_01": (["register"], "(register & 3) == 1"),
    "register_2": (["register"], "register >> 2"),
    "register_not_3": (["register"], "(register >> 3) ^ 1"),
    "not_write": (["write"], "write ^ 1"),
    "not_ready": (["ready"], "ready ^ 1"),
    "reset": (["stage2", "scan_mode", "core_rst_n"], "(core_rst_n if scan_mode else stage2) ^ 1"),
    "h8_9_zero": (["h8", "h9"], "(h8 | h9) == 0"),
    "h6_7_zero": (["h6", "h7"], "(h6 | h7) == 0"),
})
for bit in (2, 3, 4, 5, 10, 11):
    TAPS[f"h{bit}"] = ([f"h{bit}"], f"h{bit}")

# cells: (cluster, type, output net, inputs); "high" and "low" are the cluster's ties
CELLS = [
    # AHB decode: bit 2 of the address reads 0 at 0x024, so 0x024 decodes as a core register like
    # 0x020, and only request_register[0] keeps the real bit
    (20, "NOR2", "rp_addr_11_10_zero", {"A": "h11", "B": "h10"}),
    (20, "NOR2", "rp_addr_4_3_zero", {"A": "h4", "B": "h3"}),
    (20, "NAND2", "rp_addr_high_set", {"A": "rp_addr_11_10_zero", "B": "h8_9_zero"}),
    (20, "NAND2", "rp_addr_low_set", {"A": "rp_addr_4_3_zero", "B": "h6_7_zero"}),
    (20, "AOI21", "rp_addr_others_zero", {"A1": "rp_addr_high_set", "A2": "high", "B": "rp_addr_low_set"}),
    (20, "INV", "rp_addr2_n", {"A": "h2"}),
    (20, "AOI21", "rp_addr2", {"A1": "rp_addr_others_zero", "A2": "h5", "B": "rp_addr2_n"}),

    # register core decode: register 5 in the decode state, and the clearing write
    (13, "NAND2", "rp_decode_01_n", {"A": "decode", "B": "register_01"}),
    (13, "NAND2", "rp_decode_23_n", {"A": "register_2", "B": "register_not_3"}),
    (13, "NOR2", "rp_select", {"A": "rp_decode_01_n", "B": "rp_decode_23_n"}),
    (13, "NOR2", "rp_write_ready", {"A": "not_write", "B": "not_ready"}),
    (13, "OAI21", "rp_clear_n", {"A1": "rp_select", "A2": "low", "B": "rp_write_ready"}),
    (13, "BUF", "rp_select_buffered", {"A": "rp_select"}),
]

# count bits with a net of one polarity only get an inverter for the other
COUNT_TRUE = {0: "rp_count0", 6: "rp_count6"}
COUNT_FALSE = {4: "rp_count4_n", 5: "rp_count5_n", 7: "rp_count7_n"}
BIT_CLUSTER = {0: 10, 1: 10, 2: 14, 3: 14, 4: 15, 5: 15, 6: 16, 7: 16}

for bit in range(8):
    cluster = BIT_CLUSTER[bit]
    count = COUNT_TRUE.get(bit, f"count{bit}")
    count_n = COUNT_FALSE.get(bit, f"~count{bit}")
    if bit in COUNT_TRUE:
        CELLS.append((cluster, "INV", count, {"A": f"~count{bit}"}))
    if bit in COUNT_FALSE:
        CELLS.append((cluster, "INV", count_n, {"A": f"count{bit}"}))
    peak = f"rp_peak{bit}"
    carry = "high" if bit == 0 else f"rp_borrow{bit - 1}"

    # borrow of peak - count, a majority of (~count, peak, borrow in); the borrow out is low where
    # the count exceeds the peak
    if bit % 2 == 0:
        CELLS.append((cluster, "NAND2", f"rp_stage{bit}_and_n", {"A": count_n, "B": peak}))
        CELLS.append((cluster, "OAI21", f"rp_stage{bit}_carry_n", {"A1": count_n, "A2": peak, "B": carry}))
        CELLS.append((cluster, "NAND2", f"rp_borrow{bit}", {"A": f"rp_stage{bit}_and_n", "B": f"rp_stage{bit}_carry_n"}))
    else:
        CELLS.append((cluster, "NOR2", f"rp_stage{bit}_or_n", {"A": count_n, "B": peak}))
        CELLS.append((cluster, "AOI21", f"rp_stage{bit}_carry_n", {"A1": count_n, "A2": peak, "B": carry}))
        CELLS.append((cluster, "NOR2", f"rp_borrow{bit}", {"A": f"rp_stage{bit}_or_n", "B": f"rp_stage{bit}_carry_n"}))

    # next value, inverted into the flop, whose QN is the peak bit
    CELLS.append((cluster, "AOI22", f"rp_peak{bit}_d", {"A1": "rp_take", "A2": count, "B1": "rp_keep", "B2": peak}))
    CELLS.append((cluster, "DFF", peak, {"D": f"rp_peak{bit}_d"}))

# take the count where it exceeds the peak or in a clearing write; keep otherwise; neither in reset
CELLS += [
    (16, "AOI21", "rp_take_unbuffered", {"A1": "rp_borrow7", "A2": "rp_clear_n", "B": "reset"}),
    (16, "OAI21", "rp_keep_n", {"A1": "rp_borrow7", "A2": "low", "B": "rp_clear_n"}),
    (15, "AOI21", "rp_keep_unbuffered", {"A1": "reset", "A2": "high", "B": "rp_keep_n"}),
    (16, "BUF", "rp_take", {"A": "rp_take_unbuffered"}),
    (15, "BUF", "rp_keep", {"A": "rp_keep_unbuffered"}),
]

# read data: the peak joins each response_data bit in the decode state of register 5, where the
# released read value is 0
READ_CLUSTER = {0: 20, 1: 19, 2: 19, 3: 14, 4: 14, 5: 18, 6: 18, 7: 18}
READ_SINGLE = {0, 3, 7}
REWIRES = [{"loads_of": "h2", "except_feeding": "u_regs.u_ahb.request_register[0]/D", "signal": "rp_addr2"}]
for bit in range(8):
    cluster = READ_CLUSTER[bit]
    released = f"pin:u_regs.u_core.response_data[{bit}]/D"
    if bit in READ_SINGLE:
        CELLS.append((cluster, "AO22", f"rp_read{bit}",
                      {"A1": "rp_select_buffered", "A2": f"rp_peak{bit}", "B1": released, "B2": "high"}))
    else:
        CELLS.append((cluster, "AOI21", f"rp_read{bit}_n", {"A1": "rp_select_buffered", "A2": f"rp_peak{bit}", "B": released}))
        CELLS.append((cluster, "INV", f"rp_read{bit}", {"A": f"rp_read{bit}_n"}))
    REWIRES.append({"pin": f"u_regs.u_core.response_data[{bit}]/D", "signal": f"rp_read{bit}"})

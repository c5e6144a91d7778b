# the commit report order: tb/report_order.patch adds the directed run +test=report_order to a copy
# of each release's bench, which runs on that release's RTL; the refutation runs it on copies of the
# RTL with each of tests/cases/report_order_*.sed, which must fail it with an error of the order check
REPORT_ORDER ?= build/report_order
REPORT_ORDER_RUN := +test=report_order
REPORT_ORDER_PATCH := tb/report_order.patch
REPORT_ORDER_CASES := $(sort $(wildcard tests/cases/report_order_*.sed))
REPORT_ORDER_RELEASES ?= 1.0 1.1 2.0 2.1 3.0 4.0 4.1

# design file, its RTL folder, and the bench folder that the run patches
REPORT_ORDER_1.0 = design.json rtl tb
REPORT_ORDER_1.1 = eco/design.json $(ECO_SRC)/rtl $(ECO_SRC)/tb
REPORT_ORDER_2.0 = v2/design.json $(V2_SRC)/rtl $(V2_SRC)/tb
REPORT_ORDER_2.1 = eco/design_v21.json $(V21_SRC)/rtl $(V21_SRC)/tb
REPORT_ORDER_3.0 = v3/design.json $(V3_SRC)/rtl $(V3_SRC)/tb
REPORT_ORDER_4.0 = v4/design.json $(V4_SRC)/rtl $(V4_SRC)/tb
REPORT_ORDER_4.1 = v41/design.json $(V41_SRC)/rtl $(V41_SRC)/tb
REPORT_ORDER_PROBES_4.0 = $(V4_TESTS_PROBES)
REPORT_ORDER_PROBES_4.1 = $(V41_TESTS_PROBES)

# file list of a design file with its RTL folder and its bench folder replaced; arguments are the
# design file, the RTL folder it names, the RTL folder to run and the patched bench folder
REPORT_ORDER_FILES = python3 -c 'import json, os, sys; design = json.load(open(sys.argv[1])); \
  swap = lambda name, old, new: new + name[len(old):] if name.startswith(old + "/") else name; \
  bench = lambda name: os.path.join(sys.argv[4], os.path.basename(name)) if os.path.basename(os.path.dirname(name)) == "tb" else name; \
  print(" ".join([swap(name, sys.argv[2], sys.argv[3]) for name in design["files"]] \
    + [bench(name) for name in design["bench"]["files"]]))'
REPORT_ORDER_PERIOD = python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
  print([clock["period_ns"] for clock in design["clocks"] if clock["port"] == "core_clk"][0])'

# one run; arguments are the release, its RTL folder and the output folder
report_order_run = ( \
  set -- $(REPORT_ORDER_$(1)); \
  mkdir -p $(3); \
  rm -rf $(3)/tb; cp -r $$3 $(3)/tb; \
  patch -d $(3) -p1 -s --no-backup-if-mismatch < $(REPORT_ORDER_PATCH) || exit 1; \
  $(REPORT_ORDER_FILES) $$1 $$2 $(2) $(3)/tb > $(3)/files.txt || exit 1; \
  period=$$($(REPORT_ORDER_PERIOD) $$1) || exit 1; \
  start=$$(date +%s); \
  SIMULATE_THREADS=1 $(SIMULATE) mlw_tb $$(cat $(3)/files.txt) sim/macros/*.sv sim/cells/*.sv \
    $(REPORT_ORDER_PROBES_$(1)) $(REPORT_ORDER_RUN) +period_ns=$$period > $(3)/run.log 2>&1; \
  status=$$?; \
  if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(3)/run.log)" = "BENCH PASS" ]; then \
    echo "PASS release $(1) $(REPORT_ORDER_RUN) +period_ns=$$period in $$(($$(date +%s) - start)) s,$$(grep -m1 '^bench: report order: ' $(3)/run.log | cut -c 21-)"; \
  else \
    echo "FAIL release $(1) $(REPORT_ORDER_RUN): exit $$status, $$(grep -m1 -E '^ERROR|Error|BENCH FAIL' $(3)/run.log | cut -c1-200)"; \
    exit 1; \
  fi )

REPORT_ORDER_NEEDS = $(ECO_SRC)/applied $(V21_SRC)/applied $(V2_SRC)/applied $(V3_SRC)/applied $(V4_SRC)/applied $(V41_SRC)/applied $(REPORT_ORDER_PATCH)

.PHONY: report-order report-order-refute
report-order: $(REPORT_ORDER_NEEDS)
	@rm -rf $(REPORT_ORDER)/runs
	@failed=0; \
	$(foreach release,$(REPORT_ORDER_RELEASES),$(call report_order_run,$(release),$(word 2,$(REPORT_ORDER_$(release))),$(REPORT_ORDER)/runs/$(release)) || failed=1;) \
	test $$failed -eq 0

report-order-refute: $(REPORT_ORDER_NEEDS) $(REPORT_ORDER_CASES)
	@rm -rf $(REPORT_ORDER)/refute
	@test -n "$(REPORT_ORDER_CASES)" || { echo "FAIL no case in tests/cases/report_order_*.sed"; exit 1; }
	@failed=0; \
	for case in $(REPORT_ORDER_CASES); do \
	  name=$$(basename $$case .sed); \
	  $(foreach release,$(REPORT_ORDER_RELEASES), \
	    work=$(REPORT_ORDER)/refute/$$name/$(release); \
	    mkdir -p $$work; cp -r $(word 2,$(REPORT_ORDER_$(release))) $$work/rtl; \
	    sed -i -f $$case $$work/rtl/*.sv; \
	    if diff -rq $(word 2,$(REPORT_ORDER_$(release))) $$work/rtl > /dev/null; then \
	      echo "FAIL $$case alters nothing in release $(release)"; failed=1; \
	    elif $(call report_order_run,$(release),$$work/rtl,$$work/run) > $$work/result.txt; then \
	      echo "FAIL $$case passed on release $(release)"; failed=1; \
	    elif grep -m1 '^ERROR [0-9.]* ns:' $$work/run/run.log | grep -q ' ns: report order round '; then \
	      echo "PASS $$case caught on release $(release): $$(grep -m1 '^ERROR [0-9.]* ns:' $$work/run/run.log | cut -c1-160)"; \
	    elif grep -q '^ERROR [0-9.]* ns:' $$work/run/run.log; then \
	      echo "FAIL $$case on release $(release) failed first with another error: $$(grep -m1 '^ERROR [0-9.]* ns:' $$work/run/run.log | cut -c1-160)"; failed=1; \
	    else \
	      echo "FAIL $$case on release $(release) failed with no error of the bench's own: $$(cat $$work/result.txt)"; failed=1; \
	    fi;) \
	done; \
	test $$failed -eq 0

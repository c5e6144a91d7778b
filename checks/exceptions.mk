# what each timing exception covers on a routed layout, one mode a session:
#   make exceptions [EXCEPTIONS_LAYOUT=DIR EXCEPTIONS_OUT=DIR]
EXCEPTIONS_LAYOUT ?= $(BUILD)/final
EXCEPTIONS_OUT ?= $(BUILD)/exceptions
EXCEPTIONS_MODES ?= func shift
EXCEPTIONS_SDC ?=

.PHONY: exceptions
exceptions:
	@mkdir -p $(EXCEPTIONS_OUT)
	@failed=0; \
	for mode in $(EXCEPTIONS_MODES); do \
	  log=$(EXCEPTIONS_OUT)/$$mode.log; \
	  MODE=$$mode SDC=$(EXCEPTIONS_SDC) LAYOUT=$(EXCEPTIONS_LAYOUT) $(call run_layout,checks/exceptions.tcl,$$log); \
	  status=$$?; \
	  awk '/^line  /{table=1} table || /^(sourced|note:|FAIL) /' $$log | grep -v '^\['; \
	  if [ $$status -ne 0 ] || ! grep -q "^PASS exceptions.$$mode" $$log; then \
	    echo "FAIL exceptions.$$mode: exit $$status, see $$log"; \
	    failed=1; \
	  fi; \
	done; \
	test $$failed -eq 0

# Unknown control outputs after reset, in four-state simulation (needs tools/tools.mk first)

XCHECK_DIR := build/xcheck
XCHECK_TOP := vaf_xcheck_tb
XCHECK_BENCH ?= tests/xcheck/vaf_xcheck_tb.sv
XCHECK_RET_PORT ?= rtl/vaf_ret_port.sv
XCHECK_SEED ?= 1
XCHECK_TIME_LIMIT ?= 600
XCHECK_CELLS := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/,\
  asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v)
XCHECK_SOURCES := $(RTL_FILES) $(sort $(wildcard macros/*.sv)) $(XCHECK_CELLS) $(XCHECK_BENCH)

.PHONY: xcheck xcheck-rejects

xcheck:
	@mkdir -p $(XCHECK_DIR)
	@for file in $(XCHECK_SOURCES); do test -f $$file || { echo "xcheck: missing $$file"; exit 1; }; done
	@printf '%s\n' $(XCHECK_SOURCES) > $(XCHECK_DIR)/files.f
	@echo "reset check of $(TOP), log in $(XCHECK_DIR)/xcheck.log"
	@timeout $(XCHECK_TIME_LIMIT) $(call simulate,$(XCHECK_DIR)/files.f,$(XCHECK_TOP),$(XCHECK_SEED)) \
	  > $(XCHECK_DIR)/xcheck.log 2>&1; status=$$?; \
	  grep '^xcheck:' $(XCHECK_DIR)/xcheck.log; \
	  if [ $$status -ne 0 ] || ! grep -q '^xcheck: [0-9]* passed, 0 failed$$' $(XCHECK_DIR)/xcheck.log; then \
	    grep -iw -m 20 error $(XCHECK_DIR)/xcheck.log; echo "xcheck: failed (exit $$status)"; exit 1; \
	  fi

# Broken copy of the return port whose reset no longer clears ret_valid. The bench must
# flag ret_valid there and not on the real RTL, so a stale edit or a compile error fails.
XCHECK_BROKEN := $(XCHECK_DIR)/broken/vaf_ret_port.sv

xcheck-rejects:
	@mkdir -p $(XCHECK_DIR)/broken
	@for file in $(XCHECK_SOURCES); do test -f $$file || { echo "xcheck: missing $$file"; exit 1; }; done
	sed 's/ret_valid <= 1.b0;/ret_valid <= ret_valid;/' $(XCHECK_RET_PORT) > $(XCHECK_BROKEN)
	@! cmp -s $(XCHECK_RET_PORT) $(XCHECK_BROKEN) || { echo "xcheck: the reset of ret_valid was not found"; exit 1; }
	@printf '%s\n' $(XCHECK_SOURCES) > $(XCHECK_DIR)/files.f
	@sed 's#^$(XCHECK_RET_PORT)$$#$(XCHECK_BROKEN)#' $(XCHECK_DIR)/files.f > $(XCHECK_DIR)/broken/files.f
	@grep -qx '$(XCHECK_BROKEN)' $(XCHECK_DIR)/broken/files.f || { echo "xcheck: broken copy not in the list"; exit 1; }
	@echo "reset check on the real and the broken return port, logs in $(XCHECK_DIR)"
	@timeout $(XCHECK_TIME_LIMIT) $(call simulate,$(XCHECK_DIR)/files.f,$(XCHECK_TOP),$(XCHECK_SEED)) \
	  > $(XCHECK_DIR)/real.log 2>&1 || true
	@timeout $(XCHECK_TIME_LIMIT) $(call simulate,$(XCHECK_DIR)/broken/files.f,$(XCHECK_TOP),$(XCHECK_SEED)) \
	  > $(XCHECK_DIR)/broken.log 2>&1 || true
	@grep -q '^xcheck: [0-9]* passed, [0-9]* failed$$' $(XCHECK_DIR)/real.log \
	  || { echo "xcheck: the run on the real RTL did not finish"; grep -iw -m 10 error $(XCHECK_DIR)/real.log; exit 1; }
	@! grep -q '^xcheck: ret_valid unknown' $(XCHECK_DIR)/real.log \
	  || { echo "xcheck: ret_valid is already unknown on the real RTL"; exit 1; }
	@grep '^xcheck: ret_valid unknown' $(XCHECK_DIR)/broken.log \
	  || { echo "xcheck: the broken return port was not caught"; grep -iw -m 10 error $(XCHECK_DIR)/broken.log; exit 1; }
	@echo "xcheck: broken return port rejected"

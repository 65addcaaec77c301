# Gate-level scan shift and reset simulations

GATESIM_DIR ?= $(FLOW_DIR)/gatesim
NETLIST ?= $(FLOW_DIR)/final/$(DESIGN_NAME).v
# The chains as restitched after the clock tree; the placed netlist in CI takes the placement order
SCAN_CHAINS ?= $(FLOW_DIR)/cts/scan_chains.txt
SCAN_FAULT_BYPASS := 9
SCAN_FAULT_TIE := 16
XPROP_FAULT_PORT := cpl_out_valid
XPROP_SCAN_OUT_FAULT_CHAINS := 0 3 17

# Scan outputs in the reset run are held at 0: each chain ends in an AND2 with scan_en
XPROP_SCAN_OUT_ARGS := +scan_out_low

.PHONY: scan-sim scan-sim-fault xprop-sim xprop-sim-fault xprop-sim-scan-out-fault gatesim-force
gatesim-force:

# Netlist stamp
# Benches rebuild when the netlist's contents change, whichever file NETLIST names.
$(GATESIM_DIR)/netlist.sha: gatesim-force
	@mkdir -p $(@D)
	@test -f $(NETLIST) || { echo "gatesim: no netlist $(NETLIST)"; exit 1; }
	@sha256sum $(NETLIST) | cmp -s - $@ || sha256sum $(NETLIST) > $@

# Cell models
# The platform has models of the RVT cells only. The L and SL cells differ in timing alone, so their models are renamed copies.
# Every flop and latch output gets a 10 ps delay. The models have none, and a flop behind a gated or buffered clock would
# otherwise take the new value of the flop that feeds it.
# The gates that feed only timing checks are dropped, which takes a third off the run time.
CELL_MODEL_DIR := $(PLATFORM_DIR)/verilog/stdcell
CELL_MODELS := $(addprefix $(CELL_MODEL_DIR)/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v empty.v)
GATESIM_CELLS := $(foreach vt,$(VT_FLAVOURS),$(GATESIM_DIR)/cells/asap7_$(vt).v)
MACRO_MODELS := $(wildcard rtl/macro_models/*.v)

$(GATESIM_DIR)/cells/asap7_%.v: $(CELL_MODELS) tests/gatesim/gatesim.mk
	@mkdir -p $(@D)
	@sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' \
	  -e 's/buf (Q\(N\?\), int_fwire_IQ\(N\?\));/buf #(0.01) (Q\1, int_fwire_IQ\2);/' \
	  -e '/\/\/ Additional timing gates/,/^\tspecify/{/specify/!d}' $(CELL_MODELS) > $@
	@test $$(grep -c 'buf #(0.01)' $@) -ge 20 || { echo "gatesim: no flop outputs delayed in $@"; rm $@; exit 1; }

# Scan shift bench
# Icarus runs the bench in less time than Verilator takes to compile the delayed flop outputs.
define scan_build
	@mkdir -p $(2)
	@echo "scan-sim: compiling the bench on $(1)"
	@iverilog -g2012 -s scan_tb -o $(2)/scan.vvp tests/gatesim/scan_tb.sv $(1) $(GATESIM_CELLS) $(MACRO_MODELS) \
	  > $(2)/build.log 2>&1 || { grep -v 'sorry: ifnone' $(2)/build.log | tail -20; exit 1; }
endef

# The verdict line is held back and printed last, or made up when the bench stops without one
define scan_run
	@start=$$(date +%s); \
	  vvp -n $(2)/scan.vvp +chains=$(SCAN_CHAINS) +netlist=$(1) +report=$(2)/report.txt 2>&1 \
	    | tee $(2)/scan.log | grep --line-buffered -v '^SCAN \(PASS\|FAIL\)'; \
	  echo "scan-sim: ran in $$(($$(date +%s) - start)) s, report in $(2)/report.txt"; \
	  grep '^SCAN \(PASS\|FAIL\)' $(2)/scan.log || echo "SCAN FAIL the bench stopped without a verdict"
endef

$(GATESIM_DIR)/scan/scan.vvp: $(GATESIM_DIR)/netlist.sha tests/gatesim/scan_tb.sv $(GATESIM_CELLS) $(MACRO_MODELS)
	$(call scan_build,$(NETLIST),$(GATESIM_DIR)/scan)

scan-sim: $(GATESIM_DIR)/scan/scan.vvp $(SCAN_CHAINS)
	$(call scan_run,$(NETLIST),$(GATESIM_DIR)/scan)
	@grep -qx 'SCAN PASS' $(GATESIM_DIR)/scan/scan.log

# Scan fault case: one flop of chain 9 bypassed and one scan input of chain 16 tied low
$(GATESIM_DIR)/scan_fault/netlist.v: $(GATESIM_DIR)/netlist.sha $(SCAN_CHAINS) tests/cases/scan_broken_chain.py
	@mkdir -p $(@D)
	python3 tests/cases/scan_broken_chain.py $(NETLIST) $(SCAN_CHAINS) $@ $(SCAN_FAULT_BYPASS) $(SCAN_FAULT_TIE)

$(GATESIM_DIR)/scan_fault/scan.vvp: $(GATESIM_DIR)/scan_fault/netlist.v tests/gatesim/scan_tb.sv $(GATESIM_CELLS) \
  $(MACRO_MODELS)
	$(call scan_build,$<,$(GATESIM_DIR)/scan_fault)

scan-sim-fault: $(GATESIM_DIR)/scan_fault/scan.vvp $(SCAN_CHAINS)
	$(call scan_run,$(GATESIM_DIR)/scan_fault/netlist.v,$(GATESIM_DIR)/scan_fault)
	@if grep -qx 'SCAN PASS' $(GATESIM_DIR)/scan_fault/scan.log; then \
	  echo "scan-sim-fault: the scan run passed two broken chains"; exit 1; fi
	@length=$$(awk '$$1 == "chain" && $$2 == $(SCAN_FAULT_BYPASS) {print $$4}' $(SCAN_CHAINS)); \
	  grep -qx 'SCAN FAIL chains $(SCAN_FAULT_BYPASS) $(SCAN_FAULT_TIE)' $(GATESIM_DIR)/scan_fault/scan.log && \
	  grep -Eq "^$(SCAN_FAULT_BYPASS) +core_clk +$$length +$$((length - 1)) +FAIL" $(GATESIM_DIR)/scan_fault/report.txt && \
	  grep -Eq '^$(SCAN_FAULT_TIE) +ring_clk +[0-9]+ +none +FAIL' $(GATESIM_DIR)/scan_fault/report.txt || \
	  { echo "scan-sim-fault: the scan run failed, but not on exactly the broken chains"; exit 1; }
	@echo "scan-sim-fault: the scan run failed on chain $(SCAN_FAULT_BYPASS) one flop short and on chain $(SCAN_FAULT_TIE) cut, as it must"

# Reset bench
define xprop_build
	@mkdir -p $(2)
	@echo "xprop-sim: compiling the bench on $(1)"
	@iverilog -g2012 -s xprop_tb -o $(2)/xprop.vvp tests/gatesim/xprop_tb.sv $(1) $(GATESIM_CELLS) $(MACRO_MODELS) \
	  > $(2)/build.log 2>&1 || { grep -v 'sorry: ifnone' $(2)/build.log | tail -20; exit 1; }
endef

define xprop_run
	@start=$$(date +%s); \
	  vvp -n $(2)/xprop.vvp +netlist=$(1) +chains=$(SCAN_CHAINS) +report=$(2)/report.txt $(3) 2>&1 \
	    | tee $(2)/xprop.log | grep --line-buffered -v '^XPROP \(PASS\|FAIL\)'; \
	  echo "xprop-sim: ran in $$(($$(date +%s) - start)) s, report in $(2)/report.txt"; \
	  grep '^XPROP \(PASS\|FAIL\)' $(2)/xprop.log || echo "XPROP FAIL the bench stopped without a verdict"
endef

$(GATESIM_DIR)/xprop/xprop.vvp: $(GATESIM_DIR)/netlist.sha tests/gatesim/xprop_tb.sv $(GATESIM_CELLS) $(MACRO_MODELS)
	$(call xprop_build,$(NETLIST),$(GATESIM_DIR)/xprop)

# A run that holds scan_out low must show a passing row for every chain
xprop-sim: $(GATESIM_DIR)/xprop/xprop.vvp $(SCAN_CHAINS)
	$(call xprop_run,$(NETLIST),$(GATESIM_DIR)/xprop,$(XPROP_SCAN_OUT_ARGS))
	@grep -qx 'XPROP PASS' $(GATESIM_DIR)/xprop/xprop.log
	@test $$(grep -c '^scan_out\[[0-9]*\] .* PASS$$' $(GATESIM_DIR)/xprop/report.txt) -eq 18 || \
	  { echo "xprop-sim: the report lacks a passing row for each of the 18 scan outputs"; exit 1; }

# Reset fault case: cpl_out_valid from a flop with no reset
$(GATESIM_DIR)/xprop_fault/netlist.v: $(GATESIM_DIR)/netlist.sha tests/cases/xprop_unreset_valid.py
	@mkdir -p $(@D)
	python3 tests/cases/xprop_unreset_valid.py $(NETLIST) $(XPROP_FAULT_PORT) core_clk $@

$(GATESIM_DIR)/xprop_fault/xprop.vvp: $(GATESIM_DIR)/xprop_fault/netlist.v tests/gatesim/xprop_tb.sv $(GATESIM_CELLS) \
  $(MACRO_MODELS)
	$(call xprop_build,$<,$(GATESIM_DIR)/xprop_fault)

xprop-sim-fault: $(GATESIM_DIR)/xprop_fault/xprop.vvp $(SCAN_CHAINS)
	$(call xprop_run,$(GATESIM_DIR)/xprop_fault/netlist.v,$(GATESIM_DIR)/xprop_fault,$(XPROP_SCAN_OUT_ARGS))
	@if grep -qx 'XPROP PASS' $(GATESIM_DIR)/xprop_fault/xprop.log; then \
	  echo "xprop-sim-fault: the reset run passed $(XPROP_FAULT_PORT) with no reset"; exit 1; fi
	@grep -Eq '^XPROP FAIL .* $(XPROP_FAULT_PORT)( |$$)' $(GATESIM_DIR)/xprop_fault/xprop.log && \
	  grep -Eq '^$(XPROP_FAULT_PORT) .* FAIL$$' $(GATESIM_DIR)/xprop_fault/report.txt || \
	  { echo "xprop-sim-fault: the reset run failed, but not on $(XPROP_FAULT_PORT)"; exit 1; }
	@echo "xprop-sim-fault: the reset run failed on $(XPROP_FAULT_PORT), as it must"

# Scan-out fault case: the scan_en gates of three chains bypassed, scan_out held low
# Without its gate scan_out[0] is 1 from reset on, scan_out[3] stays unknown and scan_out[17] is 1 for two tb_clk
# samples, so the case covers both kinds of miss in two domains. Keep the list in ascending order, as the report is.
XPROP_SCAN_OUT_FAULT_PORTS := $(foreach chain,$(XPROP_SCAN_OUT_FAULT_CHAINS),scan_out[$(chain)])

$(GATESIM_DIR)/xprop_scan_out_fault/netlist.v: $(GATESIM_DIR)/netlist.sha tests/cases/xprop_scan_out_bypass.py \
  tests/gatesim/gatesim.mk
	@mkdir -p $(@D)
	python3 tests/cases/xprop_scan_out_bypass.py $(NETLIST) $@ $(XPROP_SCAN_OUT_FAULT_CHAINS)

$(GATESIM_DIR)/xprop_scan_out_fault/xprop.vvp: $(GATESIM_DIR)/xprop_scan_out_fault/netlist.v tests/gatesim/xprop_tb.sv \
  $(GATESIM_CELLS) $(MACRO_MODELS)
	$(call xprop_build,$<,$(GATESIM_DIR)/xprop_scan_out_fault)

# Only the bypassed chains may fail, and each of the 18 rows must be there
xprop-sim-scan-out-fault: $(GATESIM_DIR)/xprop_scan_out_fault/xprop.vvp $(SCAN_CHAINS)
	$(call xprop_run,$(GATESIM_DIR)/xprop_scan_out_fault/netlist.v,$(GATESIM_DIR)/xprop_scan_out_fault,+scan_out_low)
	@if grep -qx 'XPROP PASS' $(GATESIM_DIR)/xprop_scan_out_fault/xprop.log; then \
	  echo "xprop-sim-scan-out-fault: the reset run passed with the gates of $(XPROP_SCAN_OUT_FAULT_PORTS) bypassed"; exit 1; fi
	@grep -qxF 'XPROP FAIL on $(XPROP_SCAN_OUT_FAULT_PORTS)' $(GATESIM_DIR)/xprop_scan_out_fault/xprop.log && \
	  test "$$(awk '/^scan_out\[/ {rows++; if ($$NF == "FAIL") failed = failed " " $$1} END {print rows ":" failed}' \
	    $(GATESIM_DIR)/xprop_scan_out_fault/report.txt)" = '18: $(XPROP_SCAN_OUT_FAULT_PORTS)' || \
	  { echo "xprop-sim-scan-out-fault: the reset run failed, but not on exactly $(XPROP_SCAN_OUT_FAULT_PORTS)"; exit 1; }
	@echo "xprop-sim-scan-out-fault: the reset run failed on exactly $(XPROP_SCAN_OUT_FAULT_PORTS), as it must"

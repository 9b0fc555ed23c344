# Tool commands

# Layout runs the stock flow's scripts on this binary
OPENROAD_EXE := $(shell command -v laypnr)
export OPENROAD_EXE
LAYOUT_SHELL = $(OPENROAD_EXE) -exit -no_init -no_splash -threads $(THREADS)

TOOL_VERSIONS = gatesyn laypnr eqcheck

# Clock trees
# flow/cts_pre.tcl sources this hook, which builds each tree below a spine in
# trials and keeps the fastest build.
export CLOCK_TREE_TCL := $(CURDIR)/tools/clock_trees.tcl

# Stop at once where a tool is missing
.PHONY: tools-check
tools-check:
	@for tool in $(TOOL_VERSIONS); do \
	  command -v $$tool >/dev/null || { echo "$$tool is not installed"; exit 1; }; \
	  echo "$$tool: $$($$tool --version 2>&1 | head -1)"; \
	done

# Synthesis
# The SDC sources the sign-off helper, which the synthesis reader may only
# open from a folder that it is given.
define synthesize
	SYNTH_DIR=$(1) SYNTH_THREADS=$(THREADS) SYNTH_SDC=$(SDC_FILE) SIGNOFF_SDC_DIR=$(SIGNOFF_DIR) \
	SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_LEFS="$(SYNTH_LEFS)" SYNTH_DONT_USE="$(DONT_USE_CELLS)" \
	RTL_FILES="$(RTL_FILES)" DESIGN_NAME=$(DESIGN_NAME) FLOWS_PER_LANE=$(FLOWS_PER_LANE) $(2) \
	gatesyn --run-record $(1)/run.json tools/synth.tcl > $(1)/synth.log 2>&1 \
	  || { tail -40 $(1)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-2]|PROOF-001' $(1)/synth.log || true
endef

# Equivalence of a layout netlist with the RTL
# The checker refuses links and inputs in its working folder, so it runs in
# the real folder with every input one folder below. Scan outputs are taken off
# both designs, and scan_en is held low.
define prove_equivalence
	rm -rf $(1) && mkdir -p $(1)/in
	cp $(2) $(1)/in/net_scan.v
	$(PYTHON) scripts/drop_ports.py $(1)/in/net_scan.v $(1)/in/net.v scan_out
	gatesyn ref --top $(DESIGN_NAME) $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) \
	  $(if $(FLOWS_PER_LANE),-G FLOWS_PER_LANE=$(FLOWS_PER_LANE)) --remove-port scan_out \
	  --findings $(1)/in/ref.findings -o $(1)/in/ref.v $(RTL_FILES) > $(1)/ref.log 2>&1 \
	  || { tail -20 $(1)/ref.log; exit 1; }
	cp $(SLOW_LIB) $(1)/in/cells.lib
	cp $(VIEWS_DIR)/$(SRAM).lib $(1)/in/sram.lib
	cp -r $(3) $(1)/in/stages
	cp tools/equiv.yaml $(1)/job.yaml
	cd $(1) && eqcheck --config job.yaml > equiv.log 2>&1; status=$$?; \
	  tail -15 equiv.log; \
	  echo "equivalence check exit $$status"; exit $$status
endef

# Global routing overflow
# The router's congestion report of a pass without overflow still holds the
# markers of an earlier pass, so the overflow of each pass is read from its
# log.
ROUTE_LOG ?= $(ORFS_LOGS)/5_1_grt.log
check_route_overflow = $(PYTHON) tools/check_route_log.py $(ROUTE_LOG)
test_route_overflow = $(PYTHON) tools/test_check_route_log.py

# Stuck-at fault proofs
# Each fault of the list $(2) is planted into a copy of the netlist $(1) and
# proved against it in the folder $(3), with the registers cut by name, the
# test mode's constants held and the SRAMs compared at their pins. Four proofs
# run side by side on two CPUs each.
define prove_faults
	$(PYTHON) tools/prove_faults.py --netlist $(1) --faults $(2) --work-dir $(3) \
	  --liberty $(SLOW_LIB) --liberty $(VIEWS_DIR)/$(SRAM).lib --jobs 4 --threads 2
endef

# SRAM test points
# The test-point module alone at width $(2), from the source $(3), into the
# folder $(1), with the block's libraries, don't-use list and register policy
define synthesize_test_points
	SYNTH_DIR=$(1) TEST_POINT_WIDTH=$(2) TEST_POINT_RTL=$(3) SYNTH_THREADS=$(THREADS) SYNTH_LIBS="$(SYNTH_LIBS)" \
	SYNTH_LEFS="$(SYNTH_LEFS)" SYNTH_DONT_USE="$(DONT_USE_CELLS)" \
	gatesyn --run-record $(1)/run_$(2).json tools/synth_test_points.tcl > $(1)/synth_$(2).log 2>&1 \
	  || { tail -20 $(1)/synth_$(2).log; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(1)/synth_$(2).log
endef

# The RTL files $(2) in the synthesis' generic gates, into $(1), for a proof
# of RTL against RTL, whose second design the checker takes in gates only
define generic_gates
	@mkdir -p $(dir $(1))
	GATES_FILE=$(1) SYNTH_THREADS=$(THREADS) SYNTH_LIBS="$(SYNTH_LIBS)" RTL_FILES="$(2)" DESIGN_NAME=$(DESIGN_NAME) \
	FLOWS_PER_LANE=$(FLOWS_PER_LANE) gatesyn tools/generic_gates.tcl > $(1).log 2>&1 \
	  || { tail -20 $(1).log; exit 1; }
endef

# Proof of a design with test points in the folder $(1): the netlist $(2)
# against the reference of the RTL files $(3) under the job $(4). The
# checker leaves out registers that nothing reads, so both designs get the
# observe registers' data inputs on ports of their own; where $(5) is set,
# the reference has no test points and its ports are held at 0. $(6) are the
# synthesis stages or empty, $(7) the answer expected (equal or differ) and
# $(8) where a difference must show.
define prove_test_points
	rm -rf $(1) && mkdir -p $(1)/in
	$(PYTHON) scripts/drop_ports.py $(2) $(1)/in/net_scan.v scan_out
	$(PYTHON) scripts/observe_ports.py $(1)/in/net_scan.v $(1)/in/net.v --expect $(TP_OBSERVE_REGISTERS)
	gatesyn ref --top $(DESIGN_NAME) $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) --threads $(THREADS) \
	  $(if $(FLOWS_PER_LANE),-G FLOWS_PER_LANE=$(FLOWS_PER_LANE)) --remove-port scan_out \
	  --findings $(1)/in/ref.findings -o $(1)/in/ref_plain.v $(3) > $(1)/ref.log 2>&1 \
	  || { tail -20 $(1)/ref.log; exit 1; }
	$(PYTHON) scripts/observe_ports.py $(1)/in/ref_plain.v $(1)/in/ref.v \
	  $(if $(5),--tie-low $(1)/in/net.v,--expect $(TP_OBSERVE_REGISTERS))
	mv $(1)/in/ref_plain.v.boxes $(1)/in/ref.v.boxes
	rm $(1)/in/net_scan.v $(1)/in/ref_plain.v
	cp $(SLOW_LIB) $(1)/in/cells.lib
	cp $(VIEWS_DIR)/$(SRAM).lib $(1)/in/sram.lib
	$(if $(6),cp -r $(6) $(1)/in/stages)
	cp $(4) $(1)/job.yaml
	cd $(1) && eqcheck --config job.yaml > equiv.log 2>&1; status=$$?; \
	  tail -3 equiv.log | cut -c1-400; cd $(CURDIR); \
	  $(PYTHON) tools/check_test_point_proof.py --dir $(1) --status $$status --expect $(7) \
	    --observe-bits $(TP_OBSERVE_REGISTERS) $(if $(8),--differ-at '$(8)')
endef

# MBIST modules
# The module $(3) alone, with the parameters $(4) (NAME=VALUE, or none), from
# the sources $(5), as the variant $(2) into the folder $(1), with the block's
# libraries and register policy and the cells $(6) left unused
define synthesize_module
	SYNTH_DIR=$(1) MODULE_VARIANT=$(2) MODULE_TOP=$(3) MODULE_PARAMETERS="$(4)" MODULE_RTL="$(5)" \
	SYNTH_THREADS=$(THREADS) SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_LEFS="$(SYNTH_LEFS)" SYNTH_DONT_USE="$(6)" \
	gatesyn --run-record $(1)/run_$(2).json tools/synth_module.tcl > $(1)/synth_$(2).log 2>&1 \
	  || { tail -20 $(1)/synth_$(2).log; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(1)/synth_$(2).log
endef

# Proof of the MBIST design in the folder $(1): the netlist $(2) against the
# golden $(3) under the job $(4). The golden is the reference of the RTL files
# $(3), or the gate netlist $(3) where $(5) is netlist. Both designs carry the
# observe registers' data inputs on ports of their own. Where $(6) is set,
# the netlist's MBIST registers become one free input, which the golden gets
# unread, so that the proof holds whatever they store. $(7) are the synthesis
# stages or empty, $(8) the answer expected (equal or differ) and $(9) a
# pattern that the point of the first difference must match. Under a job that
# pairs the registers, only the observe registers may stay unpaired in a proof
# that must find the designs equal, and a scan lock-up latch of a routed
# netlist is tied low, since the checker pairs the scan data pin that it
# drives.
define prove_mbist
	rm -rf $(1) && mkdir -p $(1)/in
	$(PYTHON) scripts/drop_ports.py $(2) $(1)/in/net_scan.v scan_out
	$(PYTHON) scripts/observe_ports.py $(1)/in/net_scan.v $(1)/in/net_observe.v --expect $(TP_OBSERVE_REGISTERS)
	$(if $(6),$(PYTHON) scripts/free_mbist_registers.py $(1)/in/net_observe.v $(1)/in/net.v --expect $(MBIST_REGISTERS),\
	  mv $(1)/in/net_observe.v $(1)/in/net.v)
	$(if $(shell grep -l '^registers: paired' $(4)),$(PYTHON) scripts/tie_lockup_latches.py $(1)/in/net.v $(1)/in/net.v)
	$(if $(filter netlist,$(5)),$(PYTHON) scripts/drop_ports.py $(3) $(1)/in/ref_plain.v scan_out,\
	gatesyn ref --top $(DESIGN_NAME) $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) --threads $(THREADS) \
	  $(if $(FLOWS_PER_LANE),-G FLOWS_PER_LANE=$(FLOWS_PER_LANE)) --remove-port scan_out \
	  --findings $(1)/in/ref.findings -o $(1)/in/ref_plain.v $(3) > $(1)/ref.log 2>&1 \
	  || { tail -20 $(1)/ref.log; exit 1; })
	$(PYTHON) scripts/observe_ports.py $(1)/in/ref_plain.v $(1)/in/ref_observe.v --expect $(TP_OBSERVE_REGISTERS)
	$(if $(6),$(PYTHON) scripts/free_mbist_registers.py $(1)/in/ref_observe.v $(1)/in/ref.v --unused $(MBIST_REGISTERS),\
	  mv $(1)/in/ref_observe.v $(1)/in/ref.v)
	$(if $(filter netlist,$(5)),,mv $(1)/in/ref_plain.v.boxes $(1)/in/ref.v.boxes)
	rm -f $(1)/in/net_scan.v $(1)/in/net_observe.v $(1)/in/ref_plain.v $(1)/in/ref_observe.v
	cp $(SLOW_LIB) $(1)/in/cells.lib
	cp $(VIEWS_DIR)/$(SRAM).lib $(1)/in/sram.lib
	$(if $(7),cp -r $(7) $(1)/in/stages)
	cp $(4) $(1)/job.yaml
	cd $(1) && eqcheck --config job.yaml > equiv.log 2>&1; status=$$?; \
	  tail -3 equiv.log | cut -c1-400; cd $(CURDIR); \
	  $(PYTHON) tools/check_test_point_proof.py --dir $(1) --status $$status --expect $(8) \
	    --observe-bits $(TP_OBSERVE_REGISTERS) $(if $(9),--differ-match '$(9)') \
	    $(if $(and $(filter equal,$(8)),$(shell grep -l '^registers: paired' $(4))),--unpaired-at-most $(TP_OBSERVE_REGISTERS))
endef

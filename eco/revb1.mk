# Revision B1: the XOFF filter

REVB1_DIR := $(CURDIR)/build/$(DESIGN_NAME)_revb1
REVB1_PATCHES := $(MBIST_PATCHES) eco/xoff_filter.patch
REVB1_DESIGN := $(REVB1_DIR)/design.json
REVB1_BENCH_DIR := $(REVB1_DIR)/bench

# The MBIST database's runs on revision B1's rule. The XOFF cases run ahead
# of the XOFF sweep in one run, which keeps the bench at the twelve runs that
# sign-off allows.
REVB1_REVISION := +revision=b1
REVB1_XOFF_RUN := "+test=xoff +seed=7" "+test=xoff_filter +seed=7"

# Assertions bound into the RTL alone: the lane clock's, into every lane, and
# the MBIST sequencer's. Sign-off's mutant runs flatten the design, where
# neither finds its module.
REVB1_LANE_BIND := tb/lane_clock_bind.sv
REVB1_SEQUENCER_BIND := tb/mbist_sequencer_bind.sv
REVB1_BIND := $(REVB1_LANE_BIND) $(REVB1_SEQUENCER_BIND)

.PHONY: revb1-rtl revb1-bench revb1-bench-bad revb1-unknowns-bad
revb1-bench revb1-bench-bad: THREADS := 4

# Patched RTL
# A copy of rtl/ with the test points, the memory self-test and the XOFF
# filter, the design description that points at it, and the bench with the
# lane clock assertion as sign-off's extra bench. Sign-off builds its extra
# benches on the RTL alone, for coverage and mutants, and the design's own
# bench on the netlists too, where the gate enable has another name.
REVB1_RTL_BENCH := $(REVB1_BENCH_DIR)/rtl_bench.toml

revb1-rtl: $(REVB1_DESIGN) $(REVB1_RTL_BENCH)

$(REVB1_DIR)/rtl.sha256: FORCE
	$(call digest,$(REVB1_PATCHES) $(TP_FROZEN_RTL) design.json scripts/patched_design.py,\
	  $(MBIST_BENCH_RUN) $(REVB1_XOFF_RUN) $(REVB1_REVISION))

$(REVB1_DESIGN): $(REVB1_DIR)/rtl.sha256
	rm -rf $(@D)/rtl
	cp -r rtl $(@D)/rtl
	$(foreach patch,$(REVB1_PATCHES),patch -p1 -s --no-backup-if-mismatch -d $(@D) < $(patch) &&) true
	$(PYTHON) scripts/patched_design.py --rtl-dir $(@D)/rtl --output $@ --replace-run $(MBIST_BENCH_RUN) \
	  --replace-run $(REVB1_XOFF_RUN) --add-to-runs $(REVB1_REVISION)

$(REVB1_RTL_BENCH): $(REVB1_DESIGN) $(REVB1_BIND) scripts/bench_runs.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/bench_runs.py --design $< $(addprefix --extra ,$(REVB1_BIND)) --toml $@

# Testbench
# Every run of revision B1's bench on its RTL, with the lane clock assertion,
# then revision B1's cases against the reference model
revb1-bench: $(REVB1_DESIGN)
	$(PYTHON) scripts/bench_runs.py --design $< $(addprefix --extra ,$(REVB1_BIND)) --build-dir $(REVB1_BENCH_DIR)/runs \
	  --jobs $(THREADS)
	$(PYTHON) tests/check_cases.py --design $< --revision b1 --build-dir $(REVB1_BENCH_DIR)/cases --threads $(THREADS) \
	  $(wildcard tests/cases/revb1/*.case)

# The testbench's bad inputs: the XOFF run with revision B1's rule on the
# MBIST database's RTL, which lacks the filter, and on a copy of revision
# B1's RTL whose lane clock gates close in phase 1, where the lane clock
# assertion must fire, and the MBIST run on a copy whose sequencers move
# their write phase with the select low, where the sequencer assertion must
# fire
revb1-bench-bad: $(REVB1_DESIGN) $(MBIST_DESIGN)
	$(PYTHON) tests/test_revb1_bench.py --design $(REVB1_DESIGN) --unfiltered-design $(MBIST_DESIGN) \
	  --bind $(REVB1_LANE_BIND) --sequencer-bind $(REVB1_SEQUENCER_BIND) --build-dir $(REVB1_BENCH_DIR)/bad

# The four-state check's bad input: a copy of revision B1's RTL whose second
# XOFF register is never loaded, so that it reaches grant_valid unknown after
# the reset. The check, given the copy's design description, must fail.
revb1-unknowns-bad: $(REVB1_DESIGN)
	$(PYTHON) tests/test_revb1_unknowns.py --design $< --build-dir $(REVB1_DIR)/unknowns_bad

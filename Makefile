# Depth-from-defocus engine: build, test and sign-off entry points

THREADS ?= 4
SIGNOFF_CORES ?= 3
LEVELS := dfd_slice dfd_selector dfd_top
PARTITIONS := dfd_slice dfd_selector
PYTHON ?= python3
BENCH_CHECKS ?= lock,design,bench,mutants,coverage

# signoff runs make and Verilator of its own, which must not see this make's job server
SIGNOFF := env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL signoff

.PHONY: test test-model cases $(LEVELS:%=bench-%) $(LEVELS:%=early-%) views

# Checks run on every landing (make -j6 test)
test: test-model $(LEVELS:%=bench-%) $(LEVELS:%=early-%)

test-model:
	$(PYTHON) -m pytest -q tests

# Specification's bench on the RTL, with mutants, at every level
$(LEVELS:%=bench-%): bench-%:
	$(SIGNOFF) run signoff/$*.toml --only $(BENCH_CHECKS) -j $(SIGNOFF_CORES) --out build/signoff/$*.bench

# Top-level bench at COLUMNS_PER_CLOCK 3 and 4, outside CI (about five minutes). The package is patched under
# build/columns, so the RTL stays at 5. With COLUMNS_RUNS= every run of the bench is run. tb/run_bench.sh
# lists the runs up to fab_reset_commit; the later ones of design.json run on the same builds afterwards.
COLUMNS_RUNS ?= workload stalls core_reset fab_reset realign cases fab_reset_commit slot_handover

.PHONY: bench-columns
bench-columns:
	status=0; tb/run_columns.sh $(COLUMNS_RUNS) || status=1; tb/run_columns_extra.sh $(COLUMNS_RUNS) || status=1; exit $$status

# Constraints and taps: the partitions on their placed databases, the top on its netlist
early-dfd_slice: dfd_slice-place
	$(SIGNOFF) run signoff/dfd_slice.toml --early build/dfd_slice/4_place.odb --out build/signoff/dfd_slice.early

early-dfd_selector: dfd_selector-place
	$(SIGNOFF) run signoff/dfd_selector.toml --early build/dfd_selector/4_place.odb --out build/signoff/dfd_selector.early

early-dfd_top: dfd_top-rtl-synth views
	$(SIGNOFF) run signoff/dfd_top.toml --early build/dfd_top/rtl/1_synth.v --out build/signoff/dfd_top.early

views: $(PARTITIONS:%=%-views)

cases:
	$(PYTHON) model/make_cases.py

.PHONY: unit-cells
# Cells by unit of each level, without flattening, as the plan's table gives them
unit-cells:
	$(foreach level,$(LEVELS),mkdir -p $(FLOW_BUILD)/units/$(level) && env LEVEL=$(level) \
	  BUILD_DIR=$(abspath $(FLOW_BUILD))/units/$(level) RTL_FILES="$($(level)_RTL)" $(YOSYS) -q -c flow/unit_cells.tcl &&) true

.PHONY: pin-map
pin-map:
	$(PYTHON) flow/report_pins.py $(call flow_out,dfd_top)/views/dfd_top.lef

include flow/flow.mk

# Full sign-off, outside CI (hours): every level to GDS from this checkout with the partitions' views taken
# from their finished databases, the signoff command at every level as soon as that level is built, then the
# project's own checks. With make -j3 signoff the partitions build side by side and are signed off while the
# top is built. Every step runs, and the target fails at the end if any step failed; build/checks/summary.txt
# lists them.
SIGNOFF_RUN_CORES ?= 3
OWN_CHECKS := scan-shift xcheck flat-timing bus-latency targets ir-budget
CHECK_LOG = build/checks/$(1).log

.PHONY: signoff $(LEVELS:%=signoff-built-%) $(LEVELS:%=signoff-%) $(OWN_CHECKS:%=check-%)

signoff:
	@mkdir -p build/checks
	@rm -f build/checks/summary.txt
	@$(MAKE) --no-print-directory -k VIEW_STAGE=final $(LEVELS:%=signoff-built-%) || \
	  echo "build: failed" >> build/checks/summary.txt
	@for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory check-$$check > build/checks/$$check.log 2>&1; then \
	    echo "$$check: pass, $$(tail -n 1 build/checks/$$check.log)"; \
	  else \
	    echo "$$check: FAIL, see build/checks/$$check.log" | tee -a build/checks/summary.txt; \
	  fi; \
	done
	@if [ -s build/checks/summary.txt ]; then cat build/checks/summary.txt; exit 1; fi

# A level's sign-off once it is built, within make signoff
signoff-built-dfd_slice: dfd_slice-views
signoff-built-dfd_selector: dfd_selector-views
# The top's sign-off reads the partitions' reports for its levels and power checks, so it waits for their
# sign-off. Run alongside them under make -j3 (t24, s31), it found their folders emptied, and failed levels and
# counted the partitions' power as nothing.
signoff-built-dfd_top: dfd_top-finish signoff-built-dfd_slice signoff-built-dfd_selector
$(LEVELS:%=signoff-built-%): signoff-built-%:
	@$(MAKE) --no-print-directory signoff-$* || echo "$*: SIGNOFF FAIL" >> build/checks/summary.txt

# OPEN counts as a pass here: every failure that remains is listed in signoff/pending
$(LEVELS:%=signoff-%): signoff-%:
	@mkdir -p build/signoff
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_RUN_CORES) --out build/signoff/$* > build/signoff/$*.log 2>&1; \
	  status=$$?; tail -n 1 build/signoff/$*.log; exit $$status

check-scan-shift:
	$(PYTHON) tb/scan/run_scan_shift.py

check-xcheck:
	$(PYTHON) tb/xcheck/run_xcheck.py --top build/dfd_top/6_final.v --slice build/dfd_slice/6_final.v \
	  --selector build/dfd_selector/6_final.v

# The flat timing holds the top's registers to its own views' clock latency, so those views are written from the
# finished database first (up to date within make signoff, which builds at VIEW_STAGE=final)
check-flat-timing:
	$(MAKE) --no-print-directory VIEW_STAGE=final dfd_top-views
	sta -no_init -exit checks/flat_timing.tcl

check-bus-latency:
	$(PYTHON) checks/bus_latency/bus_latency.py

check-targets:
	status=0; for level in $(LEVELS); do openroad -no_init -exit -python checks/targets.py $$level || status=1; done; \
	  exit $$status

check-ir-budget:
	$(PYTHON) checks/ir_budget.py

# Hand-off views of every level: GDS, LEF, Liberty at SS, FF and TT (each written in a session of its own),
# netlist, SPEF and, for each mode and corner, an SDC with the port budgets resolved to plain numbers, collected
# in build/handoff/LEVEL. The Liberty views are copied as the views stage wrote them from the finished database,
# with the clock port's slope and the output tables timed through the port wire, so the partitions' are those the
# top was built with; the views stage's log goes with the checks. Each level's SDC and views are then checked, and
# the target fails if a check fails; the checks' logs and tables are kept in build/handoff/LEVEL/checks.
HANDOFF_ROOT ?= $(FLOW_BUILD)/handoff
HANDOFF_MODES := func shift
HANDOFF_CORNERS := SS FF TT
handoff_env = env LEVEL=$(1) THREADS=$(THREADS) BUILD_DIR=$(abspath $(call flow_out,$(1))) \
  HANDOFF_DIR=$(abspath $(HANDOFF_ROOT)/$(1)) PARTITION_VIEWS=$(abspath $(HANDOFF_ROOT))/%s

.PHONY: handoff $(LEVELS:%=handoff-%)
handoff:
	$(MAKE) VIEW_STAGE=final $(LEVELS:%=%-views)
	$(MAKE) -j1 -k $(LEVELS:%=handoff-%)

# The top's checks read the partitions' hand-off Liberty, so the partitions go first
$(LEVELS:%=handoff-%): handoff-%:
	@mkdir -p $(HANDOFF_ROOT)/$*/checks
	cp $(addprefix $(call flow_out,$*)/,6_final.gds 6_final.v 6_final.spef views/$*.lef \
	  $(HANDOFF_CORNERS:%=views/$*_%.lib)) doc/integration.rst $(HANDOFF_ROOT)/$*/
	cp $(call flow_out,$*)/logs/views.log $(HANDOFF_ROOT)/$*/checks/views.log
	@for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  echo "handoff $*: SDC $$mode $$corner"; \
	  $(call handoff_env,$*) MODE=$$mode CORNER=$$corner $(OPENROAD) -no_init -exit flow/handoff_sdc.tcl \
	    > $(HANDOFF_ROOT)/$*/checks/sdc.$$mode.$$corner.log 2>&1 || { tail -n 20 $(HANDOFF_ROOT)/$*/checks/sdc.$$mode.$$corner.log; exit 1; }; \
	done; done
	@status=0; \
	for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  $(call handoff_env,$*) MODE=$$mode CORNER=$$corner sta -no_init -exit checks/handoff_sdc.tcl \
	    > $(HANDOFF_ROOT)/$*/checks/check_sdc.$$mode.$$corner.log 2>&1 || status=1; \
	  tail -n 1 $(HANDOFF_ROOT)/$*/checks/check_sdc.$$mode.$$corner.log; \
	done; done; \
	for corner in $(HANDOFF_CORNERS); do \
	  { $(call handoff_env,$*) CORNER=$$corner sta -no_init -exit checks/handoff_ports.tcl && \
	    $(call handoff_env,$*) CORNER=$$corner $(OPENROAD) -no_init -exit checks/handoff_views.tcl; } \
	    > $(HANDOFF_ROOT)/$*/checks/check_views.$$corner.log 2>&1 || status=1; \
	  grep -E "^(UNCOMPARED|MISS)" $(HANDOFF_ROOT)/$*/checks/check_views.$$corner.log | head -n 20; \
	  tail -n 1 $(HANDOFF_ROOT)/$*/checks/check_views.$$corner.log; \
	done; \
	exit $$status

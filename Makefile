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

# Constraints and taps: the partitions on their placed databases, the top on its netlist
early-dfd_slice: dfd_slice-place
	$(SIGNOFF) run signoff/dfd_slice.toml --early build/dfd_slice/4_place.odb --out build/signoff/dfd_slice.early

early-dfd_selector: dfd_selector-place
	$(SIGNOFF) run signoff/dfd_selector.toml --early build/dfd_selector/4_place.odb --out build/signoff/dfd_selector.early

early-dfd_top: dfd_top-synth views
	$(SIGNOFF) run signoff/dfd_top.toml --early build/dfd_top/1_synth.v --out build/signoff/dfd_top.early

views: $(PARTITIONS:%=%-views)

cases:
	$(PYTHON) model/make_cases.py

include flow/flow.mk

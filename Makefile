# Bagamoyo-OFE build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

include tools/tools.mk

BUILD := build/ofe
THREADS := 8
FLOW_HOME ?= /opt/orfs/flow
export OFE_BUILD := $(abspath $(BUILD))
export THREADS FLOW_HOME

RTL_SOURCES = $(shell sed -e 's|//.*||' -e 's|\#.*||' rtl/files.f 2>/dev/null)
LAYOUT_COMMON = constraints/func.sdc flow/settings.tcl flow/load.tcl tools/tools.mk

SYNTH_INPUTS = rtl/files.f $(RTL_SOURCES) constraints/func.sdc tools/synth.tcl tools/tools.mk
FLOORPLAN_INPUTS = $(BUILD)/synth.v $(LAYOUT_COMMON) flow/floorplan.tcl flow/macros.tcl flow/pdn.tcl \
	flow/pins.tcl flow/scan_swap.tcl doc/pin_order.rst
PLACE_INPUTS = $(BUILD)/floorplan.odb $(LAYOUT_COMMON) flow/place.tcl flow/scan_stitch.tcl flow/scan_common.tcl \
	flow/scan_enable.tcl
CTS_INPUTS = $(BUILD)/place.odb $(LAYOUT_COMMON) flow/cts.tcl flow/scan_restitch.tcl flow/scan_common.tcl
ROUTE_INPUTS = $(BUILD)/cts.odb $(LAYOUT_COMMON) flow/route.tcl
ECO_INPUTS = $(BUILD)/route.odb $(LAYOUT_COMMON) flow/eco.tcl tools/routed_repair.tcl
GDS_INPUTS = $(BUILD)/final.def scripts/make_gds.sh
VIEWS_INPUTS = $(BUILD)/final.odb $(BUILD)/final.spef $(BUILD)/final.gds constraints/func.sdc constraints/shift.sdc \
	flow/settings.tcl flow/views.tcl flow/scan_chains.tcl scripts/make_views.sh tools/tools.mk
DIE = $(shell sed -n 's/^set die_\(width\|height\) //p' flow/settings.tcl)

# Run a stage unless the content of its inputs and its command match the stamp of its last run.
define stage
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	@hash=$$( (sha256sum $(2) && echo '$(3)') | sha256sum | cut -c1-64 ) || exit 1; \
	if [ -f $(BUILD)/$(1).stamp ] && [ "$$(cat $(BUILD)/$(1).stamp)" = "$$hash" ] && [ -f $(4) ]; then \
		echo "$(1): inputs unchanged since the last run, kept"; \
	else \
		rm -f $(BUILD)/$(1).stamp; \
		echo "$(1): running, log in $(BUILD)/logs/$(1).log"; \
		$(3) 2>&1 | tee $(BUILD)/logs/$(1).log | grep --line-buffered -E '^($(1)|final|scan|Error|ERROR)' ; \
		status=$${PIPESTATUS[0]}; \
		if [ $$status -ne 0 ]; then echo "$(1): failed with status $$status"; exit $$status; fi; \
		echo $$hash > $(BUILD)/$(1).stamp; \
		echo "$(1): done"; \
	fi
endef

.PHONY: synth floorplan place cts route eco gds views check route-check layout-check clock-report fourstate scan-shift \
	scan-enable-report latency picture equivalence clean

synth:
	$(call stage,synth,$(SYNTH_INPUTS),$(SYNTH),$(BUILD)/synth.v)

floorplan: synth
	$(call stage,floorplan,$(FLOORPLAN_INPUTS),NETLIST=$(BUILD)/synth.v $(PNR) flow/floorplan.tcl,$(BUILD)/floorplan.odb)

place: floorplan
	$(call stage,place,$(PLACE_INPUTS),$(PNR) flow/place.tcl,$(BUILD)/place.odb)

cts: place
	$(call stage,cts,$(CTS_INPUTS),$(PNR) flow/cts.tcl,$(BUILD)/cts.odb)

route: cts
	$(call stage,route,$(ROUTE_INPUTS),$(PNR) flow/route.tcl,$(BUILD)/route.odb)

eco: route
	$(call stage,eco,$(ECO_INPUTS),$(PNR) flow/eco.tcl,$(BUILD)/final.odb)

gds: eco
	$(call stage,gds,$(GDS_INPUTS),scripts/make_gds.sh,$(BUILD)/final.gds)

# GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC and the scan chains, checked against each other
views: gds
	$(call stage,views,$(VIEWS_INPUTS),PNR="$(PNR)" scripts/make_views.sh,$(BUILD)/views/ofe.v)
	python3 scripts/check_views.py --views $(BUILD)/views --die $(DIE) --def $(BUILD)/final.def \
		--pin-order doc/pin_order.rst

# Router DRC, unrouted nets and slack of the final layout, against the pending list
route-check: eco
	python3 scripts/check_route.py --timing $(BUILD)/reports/final.txt --route $(BUILD)/reports/final_route.txt \
		--pending signoff/pending

# SLVT share and utilization at each stage
layout-check: eco
	for stage in floorplan place cts final; do \
		python3 scripts/check_layout.py --def $(BUILD)/$$stage.def --stage $$stage \
			--lef-dir $(FLOW_HOME)/platforms/asap7/lef --pending signoff/pending || exit 1; \
	done

# Clock skew and insertion delay of the final layout
clock-report: eco
	STAGE=final $(PNR) flow/clock_report.tcl > $(BUILD)/logs/clock_final.log 2>&1 || \
		{ tail -8 $(BUILD)/logs/clock_final.log; exit 1; }
	@sed -n '9,21p' $(BUILD)/reports/clock_final.txt

# Depth, insertion delay and SE transition of the scan_en tree, and slack of the final layout in each mode
scan-enable-report: eco
	for mode in func shift; do \
		STAGE=final MODE=$$mode $(PNR) flow/scan_enable_report.tcl > $(BUILD)/logs/scan_enable_$$mode.log 2>&1 || \
			{ tail -8 $(BUILD)/logs/scan_enable_$$mode.log; exit 1; }; \
		grep '^scan enable report' $(BUILD)/logs/scan_enable_$$mode.log; \
	done

# Reset of every control output from an unknown start, in the RTL and the final netlist
fourstate: eco
	tools/fourstate.sh --netlist $(BUILD)/final.v rtl netlist mutant

# A pattern through every scan chain of the final netlist
scan-shift: eco
	tools/scan_shift.sh --netlist $(BUILD)/final.v netlist swapped

# Both latency intervals, measured in the core bench at both lane counts and at the REACH values
# where the two-lane pass length changes
LATENCY_CASES = small small:40 workload small@0 small@2 small@7 small@8 small@9 small@12 small@13 small@14 \
	small@15
latency:
	BUILD=build/latency/core4 LANES=4 JOBS=$(THREADS) tests/unit/core/run_core.sh $(LATENCY_CASES)
	BUILD=build/latency/core2 LANES=2 JOBS=$(THREADS) tests/unit/core/run_core.sh $(LATENCY_CASES)
	python3 tests/unit/core/check_latency.py $(foreach lanes,4 2,$(foreach case,$(LATENCY_CASES),build/latency/core$(lanes)/$(if $(findstring :,$(case)),$(subst :,-,$(case)),$(case)-0).log))

check: place
	python3 scripts/check_floorplan.py --def $(BUILD)/place.def --floorplan-def $(BUILD)/floorplan.def \
		--settings flow/settings.tcl \
		--chains $(BUILD)/reports/scan_chains.txt --lef-dir $(FLOW_HOME)/platforms/asap7/lef \
		--pending signoff/pending

picture: eco
	DEF=$(OFE_BUILD)/final.def PICTURE=$(OFE_BUILD)/reports/final.png QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) flow/picture.tcl > $(BUILD)/logs/picture.log 2>&1
	@echo "picture: $(BUILD)/reports/final.png"
	python3 scripts/unit_picture.py --def $(BUILD)/final.def --lef-dir $(FLOW_HOME)/platforms/asap7/lef \
		--out $(BUILD)/reports/units.png

# Equivalence of the final netlist to the RTL, with scan held off
equivalence: eco
	NETLIST=$(OFE_BUILD)/final.v $(EQUIVALENCE)

clean:
	rm -rf $(BUILD)

# Whole sign-off of the final layout, then the own checks, which run whatever the sign-off gave. The
# memory check says first what the run needs, and stops where memory and swap together fall short.
# No job count fits a machine of 50.7 GB without swap: the rtl check alone, at one job, holds 54.8 GB
# in the sign-off's own process (run 019), and at two or four jobs the mutant proofs of 24 GB each
# run beside it. Run 019 peaked at 98.1 GB at two jobs and run 018 at 88.7 GB at four.
# Add --record or --release with SIGNOFF_FLAGS.
SIGNOFF_JOBS ?= 4
SIGNOFF_NEED_GB ?= 100
SIGNOFF_MEASURED ?= runs 018 and 019, at four and two jobs
SIGNOFF_FLAGS ?=
SIGNOFF_OUT ?= build/signoff/ofe
.PHONY: signoff
signoff: gds views
	python3 scripts/check_memory.py --need-gb $(SIGNOFF_NEED_GB) --jobs $(SIGNOFF_JOBS) --measured "$(SIGNOFF_MEASURED)"
	status=0; signoff run signoff/ofe.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) check route-check layout-check clock-report equivalence scan-shift fourstate latency || status=1; \
	exit $$status

# Early sign-off of the placed design: constraints, exceptions and taps in every mode
.PHONY: early signoff-bench model-check ci
early: place
	signoff run signoff/ofe.toml --early $(BUILD)/place.def --out build/signoff/early

# Sign-off of the design files, the bench on the RTL and the mutants
signoff-bench:
	signoff run signoff/ofe.toml --only lock,design,bench,coverage,mutants --out build/signoff/bench

# Reference model self-checks
model-check:
	python3 tests/test_model.py

# Everything that continuous integration runs, in order
ci: model-check signoff-bench place early check eco route-check layout-check clock-report equivalence \
		scan-shift fourstate latency
	@echo "ci: done"

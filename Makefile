BUILD := build
SIGNOFF := signoff
LEVELS := rsl_port rsl_top

include flow/flow.mk
include scripts/checks.mk
include flow/views.mk
include flow/eco.mk

# sustained rate of the testbench on several seeds (sustained, SUSTAINED_SEEDS), and of one partition alone (port-rate)
include tools/sustained.mk

.PHONY: test pytest unit function early check-floorplan own-checks check-mux-enables model model-broken signoff

# The checks that run on every landing, those of pytest, unit, function, xcheck-rtl, sustained, port-rate, flow-ci,
# check-netlists, early, check-floorplan and own-checks, grouped for make -j 4 (.ci/run). The flow of both levels is the longest path. It
# runs in makes of its own with -j1, and three lanes run beside it, each one job at a time (.WAIT, and makes with
# -j1), so that the next make of the flow always finds a job slot free. A make that reads the jobserver would take
# that slot as soon as the flow gave it back. The top's routed checks come last and take every slot.
test: flow-rsl_top ci-lane-1 ci-lane-2 ci-lane-3 ci-rsl_top

# files that two of the makes below read, made here before them
SHARED_INPUTS = $(SCAN_CELLS) $(CELL_MODEL_COPIES)

.PHONY: ci-lane-1 ci-lane-2 ci-lane-3
ci-lane-1: function-rsl_port .WAIT ci-rsl_top-placed
ci-lane-2: function-rsl_top .WAIT ci-rtl .WAIT sustained .WAIT port-rate
ci-lane-3: $(SHARED_INPUTS) .WAIT ci-unit .WAIT ci-rsl_port

# the parts of the flow that the checks wait for
.PHONY: flow-rsl_port flow-rsl_top-placed flow-rsl_top
flow-rsl_port:
	$(MAKE) -j1 final-rsl_port views-rsl_port placed-def-rsl_port

flow-rsl_top-placed: flow-rsl_port
	$(MAKE) -j1 placed-def-rsl_top

flow-rsl_top: flow-rsl_top-placed
	$(MAKE) -j1 final-rsl_top

# each level's checks, once the flow has built what they read
placed_checks = early-$(1) check-floorplan-$(1)
routed_checks = equiv-$(1) xcheck-$(1) check-vt-$(1) check-channels-$(1) check-scan-$(1) check-pin-order-$(1) \
	scan-shift-$(1)

.PHONY: ci-unit ci-rtl ci-rsl_port ci-rsl_top-placed ci-rsl_top
ci-unit:
	$(MAKE) -j1 unit

ci-rtl: $(SCAN_CELLS)
	$(MAKE) -j1 pytest xcheck-rtl check-faults scan-shift-faults

ci-rsl_port: flow-rsl_port $(SHARED_INPUTS)
	$(MAKE) -j1 $(call placed_checks,rsl_port) check-mux-enables $(call routed_checks,rsl_port) equiv-fault \
		xcheck-fault-netlist check-floorplan-faults

ci-rsl_top-placed: flow-rsl_top-placed
	$(MAKE) -j1 $(call placed_checks,rsl_top)

ci-rsl_top: flow-rsl_top $(SHARED_INPUTS)
	$(MAKE) $(call routed_checks,rsl_top) flow-ci

pytest:
	python3 -m pytest -q -p no:cacheprovider model

UNITS := rx parse wcb top
.PHONY: $(addprefix unit-,$(UNITS))
unit: $(addprefix unit-,$(UNITS))

$(addprefix unit-,$(UNITS)): unit-%:
	$(MAKE) -C tests/unit/$* all

# sources, testbench, coverage, mutants and lock at each level; the partition is tested where it stands, by the top's testbench
SIGNOFF_JOBS ?= 8

function: $(addprefix function-,$(LEVELS))

function-%:
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/$*.function
	$(if $(lean_on),find $(BUILD)/signoff/$*.function -type d -name obj -prune -exec rm -rf {} +)

# Constraints and taps on each level's placed design. The command audits each mode's constraints in a session of
# one thread. At -j 3 it ran the three audits one after another, 17 minutes each at the top (run C7), and at -j 9
# side by side, after nine short timing sessions, so the top's run takes nine jobs.
early: $(addprefix early-,$(LEVELS))
rsl_top_EARLY_JOBS := 9

early-%: placed-def-%
	$(SIGNOFF) run signoff/$*.toml --early $(BUILD)/$*/placed.def -j $(or $($*_EARLY_JOBS),$(SIGNOFF_JOBS)) \
		--out $(BUILD)/signoff/$*.early

check-floorplan: $(addprefix check-floorplan-,$(LEVELS)) check-floorplan-faults

# targets that the sign-off command does not measure, on each level's placed design
own-checks: $(addprefix check-vt-,$(LEVELS)) $(addprefix check-channels-,$(LEVELS)) $(addprefix check-scan-,$(LEVELS)) \
	$(addprefix check-pin-order-,$(LEVELS)) \
	$(addprefix scan-shift-,$(LEVELS)) scan-shift-faults check-faults check-mux-enables

# both modes time the enables of the receive clock multiplexer's gates; the held-enable constraints must fail
MUX_CHECK = PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(BUILD)/rsl_port/placed.def SDC=$(1) MODE=$(2) \
	openroad -no_init -exit scripts/check_mux_enables.tcl

check-mux-enables: placed-def-rsl_port
	$(call MUX_CHECK,constraints/rsl_port.sdc,full) > $(BUILD)/mux_enables_full.log 2>&1
	grep -E '^(FIGURE|CHECK)' $(BUILD)/mux_enables_full.log
	$(call MUX_CHECK,constraints/rsl_port.sdc,half) > $(BUILD)/mux_enables_half.log 2>&1
	grep -E '^(FIGURE|CHECK)' $(BUILD)/mux_enables_half.log
	! $(call MUX_CHECK,tests/cases/mux_enables/held_enables.sdc,full) > $(BUILD)/mux_enables_fault.log 2>&1
	grep -q 'CHECK FAIL mux_enables full: the full gate' $(BUILD)/mux_enables_fault.log

# protocol models, outside CI
model:
	$(MAKE) -C model/murphi model BUILD=$(abspath $(BUILD))

model-broken:
	$(MAKE) -C model/murphi model-broken BUILD=$(abspath $(BUILD))

# Every level from a clean checkout to GDS, the sign-off command's whole run at each level, the partition first,
# and the project's own checks of what the command does not measure. Outside CI. The whole runs take SIGNOFF_JOBS
# cores each (the top's took about 2.5 hours at 10).
signoff: $(addprefix final-,$(LEVELS)) views-rsl_port committed-views
	status=0; \
	$(SIGNOFF) run signoff/rsl_port.toml -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/rsl_port || status=1; \
	$(SIGNOFF) run signoff/rsl_top.toml -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/rsl_top || status=1; \
	$(MAKE) -k own-checks check-netlists flat-timing clock-tree idle-power hierarchy-faults rate-switch || status=1; \
	exit $$status

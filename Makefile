BUILD := build
SIGNOFF := signoff
LEVELS := rsl_port rsl_top

include flow/flow.mk
include scripts/checks.mk

.PHONY: test pytest unit function early check-floorplan own-checks check-mux-enables model model-broken signoff

# the checks that run on every landing
test: pytest unit function xcheck-rtl flow-ci check-netlists early check-floorplan own-checks

pytest:
	python3 -m pytest -q -p no:cacheprovider model

unit:
	$(MAKE) -C tests/unit/rx all
	$(MAKE) -C tests/unit/parse all
	$(MAKE) -C tests/unit/wcb all
	$(MAKE) -C tests/unit/top all

# sources, testbench, coverage, mutants and lock at each level; the partition is tested where it stands, by the top's testbench
SIGNOFF_JOBS ?= 8

function: $(addprefix function-,$(LEVELS))

function-%:
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/$*.function
	$(if $(lean_on),find $(BUILD)/signoff/$*.function -type d -name obj -prune -exec rm -rf {} +)

# constraints and taps on each level's placed design
early: $(addprefix early-,$(LEVELS))

early-%: placed-def-%
	$(SIGNOFF) run signoff/$*.toml --early $(BUILD)/$*/placed.def --out $(BUILD)/signoff/$*.early

check-floorplan: $(addprefix check-floorplan-,$(LEVELS)) check-floorplan-faults

# targets that the sign-off command does not measure, on each level's placed design
own-checks: $(addprefix check-vt-,$(LEVELS)) $(addprefix check-channels-,$(LEVELS)) $(addprefix check-scan-,$(LEVELS)) \
	$(addprefix scan-shift-,$(LEVELS)) scan-shift-faults check-faults check-mux-enables

# both modes time the enables of the receive clock multiplexer's gates; the held-enable constraints must fail
MUX_CHECK = DEF=$(BUILD)/rsl_port/placed.def SDC=$(1) MODE=$(2) openroad -no_init -exit scripts/check_mux_enables.tcl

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
# and the project's own checks of what the command does not measure. Outside CI.
signoff: $(addprefix final-,$(LEVELS)) views-rsl_port
	status=0; \
	$(SIGNOFF) run signoff/rsl_port.toml --out $(BUILD)/signoff/rsl_port || status=1; \
	$(SIGNOFF) run signoff/rsl_top.toml --out $(BUILD)/signoff/rsl_top || status=1; \
	$(MAKE) -k own-checks check-netlists flat-timing clock-tree idle-power hierarchy-faults || status=1; \
	exit $$status

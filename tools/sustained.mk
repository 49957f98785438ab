# Sustained rate of the ports, one run of the testbench for each mix and seed, all side by side. The mixes are
# line-aligned 4 KB stores at random lines on four ports (lines), the same stores from unaligned offsets (unaligned),
# and ports 0 and 1 alone with every store on one write channel (one_bank). Poppy builds and runs one in 10 to 30 s on
# one thread, twelve at once. Verilator took 6 minutes to build the bench on four threads and then 25 s to run a seed
# (1.6 us a second), so the runs are in Poppy. The bench's watchdog ends a run that hangs, and timeout a build that
# does.
SUSTAINED := $(BUILD)/sustained
SUSTAINED_MIXES ?= lines one_bank unaligned
SUSTAINED_SEEDS ?= 1 2 3 4
SUSTAINED_RUN := +test=sustained +period_ns=$(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

.PHONY: sustained
sustained:
	@mkdir -p $(SUSTAINED)
	@printf '%s\n' $(XCHECK_RTL) $(BENCH_FILES) > $(SUSTAINED)/files.f
	@for mix in $(SUSTAINED_MIXES); do \
		for seed in $(SUSTAINED_SEEDS); do \
			run=$(SUSTAINED)/$$mix/seed$$seed; mkdir -p $$run; rm -f $$run/sim.log $$run/status $$run/seconds; \
			{ start=$$(date +%s); \
			timeout 1200 poppy sim -f $(SUSTAINED)/files.f --top $(BENCH_TOP) --timescale $(BENCH_TIMESCALE) \
				--threads 1 --build-threads 1 $(SUSTAINED_RUN) +mix=$$mix +seed=$$seed > $$run/sim.log 2>&1; \
			echo $$? > $$run/status; echo $$(($$(date +%s) - start)) > $$run/seconds; } & \
		done; \
	done; \
	wait; \
	failed=""; \
	for mix in $(SUSTAINED_MIXES); do \
		for seed in $(SUSTAINED_SEEDS); do \
			run=$(SUSTAINED)/$$mix/seed$$seed; status=$$(cat $$run/status 2>/dev/null); \
			verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$run/sim.log 2>/dev/null | tail -n 1); \
			seconds=$$(cat $$run/seconds 2>/dev/null); \
			echo "$$mix seed $$seed: $${verdict:-no verdict}, exit status $${status:-none}, $$seconds s"; \
			grep -E '^ +port [0-3]: [0-9]+ flits|^lines by channel|^FIGURE sustained_' $$run/sim.log 2>/dev/null | \
				sed 's/^ */    /'; \
			grep -m 3 ' ERROR ' $$run/sim.log 2>/dev/null | sed 's/^/    /'; \
			[ "$$status" = 0 ] && [ "$$verdict" = "BENCH PASS" ] || failed="$$failed $$mix/seed$$seed"; \
		done; \
	done; \
	if [ -z "$$failed" ]; then echo "CHECK PASS sustained"; \
	else echo "CHECK FAIL sustained:$$failed did not pass, see $(SUSTAINED)/MIX/seedN/sim.log"; exit 1; fi

# Sustained rate of the four ports with 4 KB stores at random lines, one run of the testbench a seed, side by side.
# Poppy builds and runs a seed in 5 to 9 s on one thread, four seeds at once. Verilator took 6 minutes to build the
# bench on four threads and then 25 s to run a seed (1.6 us a second), so the seeds run in Poppy. The bench's
# watchdog ends a run that hangs, and timeout a build that does.
SUSTAINED := $(BUILD)/sustained
SUSTAINED_SEEDS ?= 1 2 3 4
SUSTAINED_RUN := +test=sustained +period_ns=$(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

.PHONY: sustained
sustained:
	@mkdir -p $(SUSTAINED)
	@printf '%s\n' $(XCHECK_RTL) $(BENCH_FILES) > $(SUSTAINED)/files.f
	@for seed in $(SUSTAINED_SEEDS); do \
		run=$(SUSTAINED)/seed$$seed; mkdir -p $$run; rm -f $$run/sim.log $$run/status $$run/seconds; \
		{ start=$$(date +%s); \
		timeout 1200 poppy sim -f $(SUSTAINED)/files.f --top $(BENCH_TOP) --timescale $(BENCH_TIMESCALE) \
			--threads 1 --build-threads 1 $(SUSTAINED_RUN) +seed=$$seed > $$run/sim.log 2>&1; \
		echo $$? > $$run/status; echo $$(($$(date +%s) - start)) > $$run/seconds; } & \
	done; \
	wait; \
	failed=""; \
	for seed in $(SUSTAINED_SEEDS); do \
		run=$(SUSTAINED)/seed$$seed; status=$$(cat $$run/status 2>/dev/null); \
		verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$run/sim.log 2>/dev/null | tail -n 1); \
		echo "seed $$seed: $${verdict:-no verdict}, exit status $${status:-none}, $$(cat $$run/seconds 2>/dev/null) s"; \
		grep -E '^ +port [0-3]: [0-9]+ flits|^FIGURE sustained_' $$run/sim.log 2>/dev/null | sed 's/^ */    /'; \
		grep -m 3 ' ERROR ' $$run/sim.log 2>/dev/null | sed 's/^/    /'; \
		[ "$$status" = 0 ] && [ "$$verdict" = "BENCH PASS" ] || failed="$$failed $$seed"; \
	done; \
	if [ -z "$$failed" ]; then echo "CHECK PASS sustained"; \
	else echo "CHECK FAIL sustained: seeds$$failed did not pass, see $(SUSTAINED)/seed*/sim.log"; exit 1; fi

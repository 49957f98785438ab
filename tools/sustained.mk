# Sustained rate of the ports, one run of the testbench for each mix and seed, SUSTAINED_JOBS side by side. The mixes are
# line-aligned 4 KB stores at random lines on four ports (lines), the same stores from unaligned offsets (unaligned),
# ports 0 and 1 alone with every store on one write channel (one_bank), and scattered stores on four ports, 128 bytes
# from unaligned offsets (scattered128) or 8 bytes (scattered8). Poppy builds and runs one in 5 to 30 s on one thread.
# Verilator took 6 minutes to build the bench on four threads and then 25 s to run a seed (1.6 us a second), so the
# runs are in Poppy. The bench's watchdog ends a run that hangs, and timeout a build that does.
SUSTAINED := $(BUILD)/sustained
SUSTAINED_MIXES ?= lines one_bank unaligned scattered128 scattered8
SUSTAINED_SEEDS ?= 1 2 3 4
SUSTAINED_JOBS ?= 10
SUSTAINED_RUN := +test=sustained +period_ns=$(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

.PHONY: sustained
sustained:
	@mkdir -p $(SUSTAINED)
	@printf '%s\n' $(XCHECK_RTL) $(BENCH_FILES) > $(SUSTAINED)/files.f
	@for mix in $(SUSTAINED_MIXES); do \
		for seed in $(SUSTAINED_SEEDS); do echo $$mix $$seed; done; \
	done | xargs -P $(SUSTAINED_JOBS) -L 1 sh -c 'run=$(SUSTAINED)/$$0/seed$$1; mkdir -p $$run; \
		rm -f $$run/sim.log $$run/status $$run/seconds; start=$$(date +%s); \
		timeout 1200 poppy sim -f $(SUSTAINED)/files.f --top $(BENCH_TOP) --timescale $(BENCH_TIMESCALE) \
			--threads 1 --build-threads 1 $(SUSTAINED_RUN) +mix=$$0 +seed=$$1 > $$run/sim.log 2>&1; \
		echo $$? > $$run/status; echo $$(($$(date +%s) - start)) > $$run/seconds'
	@failed=""; \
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

# Receive rate of one partition alone, with every line request granted, for each WCB_ENTRIES, mix and seed. The mixes
# are unaligned 128-byte stores (unaligned128), 4 KB stores at random lines (lines) and scattered 8-byte stores
# (scattered8). Poppy builds and runs one in about a second on one thread, PORT_RATE_JOBS at once. The bench's
# watchdog ends a run that hangs, and timeout a build that does.
PORT_RATE := $(BUILD)/port_rate
PORT_RATE_ENTRIES ?= 8 9 10 11 12 13 14
PORT_RATE_MIXES ?= unaligned128 lines scattered8
PORT_RATE_SEEDS ?= 1 2 3 4
PORT_RATE_JOBS ?= 8
PORT_RATE_BENCH := tb/rsl_tb_pkg.sv tb/rsl_tb_port.sv
PORT_RATE_RUN := +period_ns=$(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

.PHONY: port-rate
port-rate:
	@mkdir -p $(PORT_RATE)
	@printf '%s\n' $(XCHECK_RTL) $(PORT_RATE_BENCH) > $(PORT_RATE)/files.f
	@for entries in $(PORT_RATE_ENTRIES); do \
		for mix in $(PORT_RATE_MIXES); do \
			for seed in $(PORT_RATE_SEEDS); do echo $$entries $$mix $$seed; done; \
		done; \
	done | xargs -P $(PORT_RATE_JOBS) -L 1 sh -c 'run=$(PORT_RATE)/entries$$0/$$1/seed$$2; mkdir -p $$run; \
		rm -f $$run/sim.log $$run/status $$run/seconds; start=$$(date +%s); \
		timeout 300 poppy sim -f $(PORT_RATE)/files.f --top rsl_tb_port --timescale 1ns/1ps --threads 1 \
			--build-threads 1 -G WCB_ENTRIES=$$0 $(PORT_RATE_RUN) +mix=$$1 +seed=$$2 > $$run/sim.log 2>&1; \
		echo $$? > $$run/status; echo $$(($$(date +%s) - start)) > $$run/seconds'
	@failed=""; \
	for entries in $(PORT_RATE_ENTRIES); do \
		for mix in $(PORT_RATE_MIXES); do \
			for seed in $(PORT_RATE_SEEDS); do \
				run=$(PORT_RATE)/entries$$entries/$$mix/seed$$seed; status=$$(cat $$run/status 2>/dev/null); \
				verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$run/sim.log 2>/dev/null | tail -n 1); \
				rate=$$(sed -n 's/^port rate: \([0-9]*\) flits in \([0-9]*\) receive cycles, \([0-9]*\) without a credit.*/\1 flits in \2 receive cycles, \3 without a credit/p' \
					$$run/sim.log 2>/dev/null); \
				echo "entries $$entries $$mix seed $$seed: $${rate:-no rate}; $${verdict:-no verdict}, exit status $${status:-none}, $$(cat $$run/seconds 2>/dev/null) s"; \
				grep -m 3 ' ERROR ' $$run/sim.log 2>/dev/null | sed 's/^/    /'; \
				[ "$$status" = 0 ] && [ "$$verdict" = "BENCH PASS" ] || failed="$$failed entries$$entries/$$mix/seed$$seed"; \
			done; \
		done; \
	done; \
	if [ -z "$$failed" ]; then echo "CHECK PASS port-rate"; \
	else echo "CHECK FAIL port-rate:$$failed did not pass, see $(PORT_RATE)/entriesN/MIX/seedN/sim.log"; exit 1; fi

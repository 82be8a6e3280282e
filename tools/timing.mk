# TIMING HARNESS
# The bench runs of make rtl-timing. The runner starts TIMING_JOBS at a time;
# a bench run keeps about one core busy whatever its thread count.
TIMING_JOBS ?= 6
TIMING_THREADS ?= 2
TIMING_SIM = $(SIM) --timescale {timescale} --seed 1 --threads $(TIMING_THREADS) --top dpc_timing_tb -f {files} {plusargs}

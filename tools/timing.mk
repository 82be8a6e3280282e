# TIMING HARNESS
# The bench runs of make rtl-timing. The runner starts two at a time.
TIMING_THREADS ?= 4
TIMING_SIM = $(SIM) --timescale {timescale} --seed 1 --threads $(TIMING_THREADS) --top dpc_timing_tb -f {files} {plusargs}

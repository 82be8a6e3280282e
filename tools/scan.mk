# SCAN SHIFT
# Netlists run from X on the kit's cell models, with timing checks off.
SCAN_THREADS ?= 4
SCAN_SIM = $(SIM) --timescale {timescale} --seed 1 --threads $(SCAN_THREADS) -nospecify --top {top} -f {files} {plusargs}

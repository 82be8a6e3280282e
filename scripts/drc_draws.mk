# MORE DRC DRAWS
# Sign-off's DRC reads a draw of the die's windows (36 of them or a fifth,
# whichever is more). This runs it on release 1.4.1's layouts once for each
# seed in DRC_SEEDS, each in a folder of its own, and then counts the windows
# that each draw covered and their union with scripts/drc_windows.py. The
# seed 'default' runs the draw without --seed, as a whole sign-off run does;
# the release run drew seed 13 on these layouts, and releases 1.3 and 1.4
# seeds 7 and 11 on theirs. Every draw runs; a draw without a PASS line
# fails the target. DRC_UNION_SEEDS names the draws, of those in
# DRC_DRAW_DIR, whose union is counted: by default those of this call.
DRC_DRAW_DIR ?= $(BUILD)/drc_draws
DRC_SEEDS ?= default 13 17 19 23 29
DRC_DRAW_LEVEL ?= dpc_tile_vt
DRC_DRAW_JOBS ?= 4
DRC_UNION_SEEDS ?= $(DRC_SEEDS)
DRC_GRID_dpc_tile_vt := --columns 7 --rows 10
DRC_GRID_dpc_top_vt := --columns 48 --rows 32
# A draw reads its own level's GDS: the tile's needs no top.
DRC_LAYOUT_dpc_tile_vt := vt-tile-gds
DRC_LAYOUT_dpc_top_vt := vt-gds

.PHONY: drc-draws

drc-draws: $(DRC_LAYOUT_$(DRC_DRAW_LEVEL))
	@mkdir -p $(DRC_DRAW_DIR)
	@failed=0; \
	for seed in $(DRC_SEEDS); do \
	  out=$(DRC_DRAW_DIR)/$(DRC_DRAW_LEVEL).seed$$seed; \
	  option=$$([ $$seed = default ] || echo "--seed $$seed"); \
	  signoff run signoff/$(DRC_DRAW_LEVEL).toml --only drc $$option -j $(DRC_DRAW_JOBS) --out $$out \
	    > $$out.log 2>&1; \
	  result=$$(grep -E '^(PASS|FAIL|N/A) +drc' $$out.log | tail -1); \
	  echo "seed $$seed $(DRC_DRAW_LEVEL): $${result:-no drc line in $$out.log}"; \
	  case "$$result" in PASS*) ;; *) failed=1;; esac; \
	done; \
	$(PYTHON_EXE) scripts/drc_windows.py $(DRC_GRID_$(DRC_DRAW_LEVEL)) \
	  $(foreach seed,$(DRC_UNION_SEEDS),seed$(seed)=$(DRC_DRAW_DIR)/$(DRC_DRAW_LEVEL).seed$(seed)/drc) || failed=1; \
	exit $$failed

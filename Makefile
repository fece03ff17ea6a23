# ==============================================================================
# Makefile  --  build targets of Ulladulla-DDC
# ==============================================================================

.DEFAULT_GOAL := place

include flow/common/flow.mk

# ==============================================================================
# Checks
# ==============================================================================

.PHONY: ci signoff model-test vectors check-floorplan check-vt check-bumps check-bumps-bad

# Every landing: both levels' function checks and the tile through global placement
ci:
	bash scripts/ci.sh

# Both levels from the checkout to GDS, sign-off and the own checks; hours
signoff:
	bash scripts/signoff.sh

model-test:
	python3 model/test_model.py

# Vectors are generated files: this rewrites tests/cases from the model
vectors:
	python3 model/make_vectors.py

# Both on the final databases; STAGE_ODB=detail_place judges the placed ones
STAGE_ODB ?= final

check-floorplan:
	openroad -python -exit scripts/check_floorplan.py ddc_tile build/ddc_tile/$(STAGE_ODB).odb
	openroad -python -exit scripts/check_floorplan.py ddc_top build/ddc_top/$(STAGE_ODB).odb

# The top's supply bumps (signoff/ddc_top.bumps.toml) against the floorplan
check-bumps:
	python3 scripts/bump_sources.py --check build/ddc_top/logs/floorplan.log signoff/ddc_top.bumps.toml

check-bumps-bad:
	bash scripts/bump_sources_bad.sh build/ddc_top/logs/floorplan.log signoff/ddc_top.bumps.toml build/check_bumps_bad

# The top's hand-off LEF leaves the monitor keep-out free on M1 to M4; the
# bad case is the LEF as first written, obstructed everywhere
.PHONY: check-keepout-lef check-keepout-lef-bad
check-keepout-lef:
	python3 scripts/check_keepout_lef.py build/ddc_top/ddc_top.lef

check-keepout-lef-bad:
	! python3 scripts/check_keepout_lef.py build/ddc_top/ddc_top_bloated.lef

check-vt:
	openroad -python -exit scripts/check_vt_share.py build/ddc_tile/$(STAGE_ODB).odb 28
	openroad -python -exit scripts/check_vt_share.py build/ddc_top/$(STAGE_ODB).odb 28

.PHONY: scan-flush scan-flush-bad

# Scan shift flush of every chain, on the routed netlists. A placed netlist
# serves as well: TILE_NETLIST=build/scan_flush/ddc_tile.v writes and uses the
# tile's from its placed database.
SCAN_FLUSH   := build/scan_flush
TILE_NETLIST ?= build/ddc_tile/final.v
TOP_NETLIST  ?= build/ddc_top/final.v

$(SCAN_FLUSH)/%.v: build/%/detail_place.odb
	mkdir -p $(SCAN_FLUSH)
	NETLIST_DB=$< NETLIST_FILE=$@ taskset -c $(CPUS) openroad -exit -no_init scripts/write_netlist.tcl

scan-flush: $(TILE_NETLIST) $(TOP_NETLIST)
	taskset -c $(CPUS) python3 scripts/scan_flush.py ddc_tile $(TILE_NETLIST) --out $(SCAN_FLUSH)/ddc_tile --jobs $(NUM_CORES)
	taskset -c $(CPUS) python3 scripts/scan_flush.py ddc_top $(TOP_NETLIST) $(TILE_NETLIST) --out $(SCAN_FLUSH)/ddc_top --jobs $(NUM_CORES)

scan-flush-bad: $(TILE_NETLIST)
	taskset -c $(CPUS) bash scripts/scan_flush_bad.sh ddc_tile $(SCAN_FLUSH)/bad_tile $(TILE_NETLIST)

.PHONY: reset-x

# Four-state reset simulation of both levels, then the same check on RTL with one reset removed
reset-x:
	taskset -c $(CPUS) bash scripts/reset_x.sh ddc_tile
	taskset -c $(CPUS) bash scripts/reset_x.sh ddc_top
	taskset -c $(CPUS) bash scripts/reset_x_bad.sh

.PHONY: clock-report flat-timing

# Insertion delay and skew of both routed levels, at every corner
clock-report:
	CLOCK_LEVEL=ddc_tile CLOCK_DB=build/ddc_tile/final.odb CLOCK_SPEF=build/ddc_tile/final.spef \
	    taskset -c $(CPUS) openroad -exit -no_init scripts/clock_report.tcl
	CLOCK_LEVEL=ddc_top CLOCK_DB=build/ddc_top/final.odb CLOCK_SPEF=build/ddc_top/final.spef \
	    CLOCK_TILE_LIBS=build/ddc_tile taskset -c $(CPUS) openroad -exit -no_init scripts/clock_report.tcl

# Both netlists flat, each tile with its own SPEF, every corner and both modes
flat-timing:
	CPUS=$(CPUS) NUM_CORES=$(NUM_CORES) bash scripts/flat_timing.sh

# The top's Liberty views against flat timing of its routed database at each
# corner, for a few port paths (integration notes, section 11.3)
.PHONY: lib-vs-flat
LIB_VS_FLAT := build/lib_vs_flat
lib-vs-flat:
	mkdir -p $(LIB_VS_FLAT)
	for corner in slow typical fast; do \
	    LEVEL=ddc_top PREVIOUS=final SDC_MODE=abstract FLOW_CORNERS=$$corner \
	    LVF_INPUTS='db_data[0] cap_data[0]' LVF_OUTPUTS='defect_data[0] apb_prdata[0]' LVF_LOAD=11.52 \
	        taskset -c $(CPUS) openroad -exit -no_init scripts/lib_vs_flat.tcl > $(LIB_VS_FLAT)/$$corner.log 2>&1 || exit 1; \
	done
	cat $(LIB_VS_FLAT)/slow.log $(LIB_VS_FLAT)/typical.log $(LIB_VS_FLAT)/fast.log > $(LIB_VS_FLAT)/flat.txt
	python3 scripts/lib_vs_flat.py ddc_top $(LIB_VS_FLAT)/flat.txt build/ddc_top 11.52 > $(LIB_VS_FLAT)/table.rst
	cat $(LIB_VS_FLAT)/table.rst

.PHONY: stage-slack cloned-registers cell-breakdown pictures

# Per-stage setup slack of the tile, the hand-off's per-stage slack report
stage-slack:
	STAGE_DB=build/ddc_tile/final.odb STAGE_ROUTED=1 STAGE_SPEF=build/ddc_tile/final.spef \
	    STAGE_REPORT=build/ddc_tile/reports/stage_slack.txt \
	    openroad -exit -no_init scripts/stage_slack.tcl

# Cloned registers of the routed tile with the loads they split, the
# hand-off's clone list; the top's clone stage clones none
cloned-registers:
	CLONE_DB=build/ddc_tile/final.odb CLONE_REPORT=build/ddc_tile/reports/cloned_registers_routed.txt \
	    openroad -exit -no_init scripts/clone_report.tcl

cell-breakdown:
	openroad -python -exit scripts/cell_breakdown.py build/ddc_tile/detail_place.odb --plan 18000 \
	    --report build/ddc_tile/reports/cell_breakdown.txt
	openroad -python -exit scripts/cell_breakdown.py build/ddc_top/detail_place.odb --plan 30000 \
	    --report build/ddc_top/reports/cell_breakdown.txt

pictures:
	$(PYTHON_EXE) scripts/layout_picture.py build/ddc_tile/detail_place.odb build/ddc_tile/reports/layout.png
	$(PYTHON_EXE) scripts/layout_picture.py build/ddc_top/detail_place.odb build/ddc_top/reports/layout.png \
	    --lef build/ddc_tile/ddc_tile.lef

# Build, test and implementation targets
SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
export TMPDIR ?= /tmp

DEVICE := --85k --package CABGA381 --speed 8
LPF    := constraints/rsp.lpf
SEED   ?= 2
SEEDS  ?= 1 2 3 4
RTL    := $(shell sed -e 's/\#.*//' rtl/files.f 2>/dev/null)
CELLS  := $(shell yosys-config --datdir)/ecp5/cells_bb.v
READ   := read_slang -v $(CELLS) -v flow/ecp5_io_cells.sv -f rtl/files.f --top rsp_top

.PHONY: ci lint synth pack route pnr pnr-seeds io-timing bitstream stats \
  model ooc coverage gate-sim smoke release clean top-full rates skews compat unit-stat

# checks that CI runs
ci:
	scripts/run_checks.sh tests/checks.txt

# The primitive models carry a timescale and the RTL does not, so
# TIMESCALEMOD is waived and one timescale given.
lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-TIMESCALEMOD --timescale 1ns/1ps \
	  sim/prim/*.sv -f rtl/files.f --top-module rsp_top
	yosys -q -p "$(READ); hierarchy -check -top rsp_top"

# synthesis and packing, each redone only when its inputs' content changes
SYNTH_IN := rtl/files.f $(RTL) flow/synth.ys flow/ecp5_io_cells.sv

synth:
	mkdir -p build/synth
	flow/stage.sh build/synth/stamp "$(SYNTH_IN)" \
	  yosys -q -l build/synth/synth.log -p "$(READ); script flow/synth.ys"

pack: synth
	mkdir -p build/pack
	nextpnr-ecp5 $(DEVICE) --json build/synth/rsp_top.json --lpf $(LPF) --pack-only -l build/pack/pack.log -q

# Full place and route. route passes once nextpnr meets every clock and the
# SDF is written; pnr adds the hold, clock-gate and crossing checks, which
# the budgets and the packs do not wait for.
PNR_IN := build/synth/rsp_top.json $(LPF) flow/pnr.sh flow/gate_region.py flow/gate_place.py flow/floorplan.py flow/placement_dump.py
ROUTE  := flow/stage.sh build/pnr/seed$(SEED)/stamp "$(PNR_IN)" flow/pnr.sh $(SEED)

route: synth
	$(ROUTE)

pnr: synth
	status=0; $(ROUTE) || status=1; flow/pnr_checks.sh $(SEED) || status=1; exit $$status

# Every seed gets its checks, also after a timing miss, and the summary
# reports each seed.
pnr-seeds: synth
	for seed in $(SEEDS); do \
	  ( set +e; flow/stage.sh build/pnr/seed$$seed/stamp "$(PNR_IN)" \
	      flow/pnr.sh $$seed; flow/pnr_checks.sh $$seed ) & \
	done; wait
	python3 scripts/pnr_summary.py --committed $(SEED) $(SEEDS)

# I/O budgets from the routed design of one seed
io-timing: route
	python3 scripts/io_budget.py build/pnr/seed$(SEED) --output build/pnr/seed$(SEED)/io_budget.txt

# Release 1.1 is only the update image. The factory image stays that of the
# units in the field, release 1.0, rebuilt from its commit with its own flow
# and seed. FACTORY_BYTES is the size that the release 1.0 record gives for
# its factory bitstream, trailing 0xFF bytes left out as the check prints it.
# ROUTED= on the command line takes the update from another routed design
# folder instead of routing this tree.
FACTORY_COMMIT := 7c66995c6e602faf861e3d0775e7aa26ce325384
FACTORY_SEED   := 2
FACTORY_BYTES  := 1133062
FACTORY        := build/factory
ROUTED         ?= build/pnr/seed$(SEED)

bitstream: $(if $(filter command line,$(origin ROUTED)),,route)
	mkdir -p build/flash $(FACTORY)
	flow/stage.sh $(FACTORY)/stamp flow/factory_image.sh \
	  flow/factory_image.sh $(FACTORY_COMMIT) $(FACTORY_SEED) $(FACTORY)

	python3 scripts/image_config.py $(ROUTED)/routed.json $(ROUTED)/rsp_top.config build/flash/update.config
	ecppack --compress --bootaddr 0 build/flash/update.config build/flash/update.bit

	python3 scripts/flash_image.py build --factory $(FACTORY)/factory.bit --update build/flash/update.bit \
	  --output build/flash/flash.bin --cache build/flash/cache
	python3 scripts/flash_image.py check build/flash/flash.bin \
	  --rtl rtl/ctrl/flash_ctrl.sv --rtl $(FACTORY)/tree/rtl/ctrl/flash_ctrl.sv \
	  --factory $(FACTORY)/factory.bit --update build/flash/update.bit \
	  --factory-routed $(FACTORY)/tree/build/pnr/seed$(FACTORY_SEED)/routed.json \
	  --update-routed $(ROUTED)/routed.json --factory-bytes $(FACTORY_BYTES) --cache build/flash/cache
	python3 $(FACTORY)/tree/scripts/flash_image.py check build/flash/flash.bin \
	  --rtl $(FACTORY)/tree/rtl/ctrl/flash_ctrl.sv --cache build/flash/cache10 \
	  --factory $(FACTORY)/factory.bit --update build/flash/update.bit

# per-unit figures against the release 1.0 baseline
unit-stat:
	flow/unit_stat.sh runs/update/baseline_units.md

# model
stats:
	python3 -m model.stats build/stats.txt

# Murphi models, outside CI
model:
	command -v rumur >/dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }
	murphi/run.sh

# every unit out of context
ooc:
	flow/ooc_all.sh

# the whole top-level list, and the 1,840-gate runs with their rate report
top-full:
	tests/top/run.sh full

rates:
	tests/top/run.sh rates

# the staggered cases again with the board skews and jitter
SKEW_JOBS ?= 9
skews:
	TOP_OUT=build/top/skews TOP_JOBS=$(SKEW_JOBS) tests/top/run.sh skews

# release 1.0's frames against this tree's on every case of release 1.0's
# list, and the planted differences that the comparison must catch
compat:
	tests/compat/run.sh --out build/compat ci full rates
	tests/compat/plants.sh --out build/compat_plants

release:
	flow/release.sh

clean:
	rm -rf build/*

# release checks outside CI: four-state smoke test, gate-level smoke test and
# line coverage
smoke:
	tests/top/icarus_smoke.sh

gate-sim: synth
	tests/release/gate_sim.sh

coverage:
	tests/release/coverage.sh

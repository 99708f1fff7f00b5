POWER_OPENROAD = openroad -python -no_init -exit -threads 4
POWER_FILE ?= signoff/sid_engine.power.toml
POWER_STAGES = 2_floorplan 3_place 4_cts 5_1_grt 5_2_route 6_final
BUMP_SOURCES = $(POWER_OPENROAD) scripts/bump_sources.py --sram-power signoff/sid_lane.limits.toml

# the grid is built at floorplan, so the newest stage of the top gives the straps
POWER_ODB ?= $(lastword $(wildcard $(foreach stage,$(POWER_STAGES),$(TOP)/$(stage).odb)))
POWER_WORK = $(CHECKS)/power

.PHONY: power-sources power-sources-check power-sources-bad

power-sources:
	@test -n "$(POWER_ODB)" || { echo "power-sources: no database of sid_engine under $(TOP)"; exit 1; }
	$(BUMP_SOURCES) --odb $(POWER_ODB) --out signoff/sid_engine.power.toml

power-sources-check:
	@test -n "$(POWER_ODB)" || { echo "power-sources-check: no database of sid_engine under $(TOP)"; exit 1; }
	@mkdir -p $(POWER_WORK)
	$(BUMP_SOURCES) --odb $(POWER_ODB) --out $(POWER_WORK)/sid_engine.power.toml
	@cmp -s $(POWER_FILE) $(POWER_WORK)/sid_engine.power.toml || \
	  { diff $(POWER_FILE) $(POWER_WORK)/sid_engine.power.toml | head -20; \
	    echo "power-sources-check: $(POWER_FILE) differs from the sources of $(POWER_ODB), run make power-sources"; exit 1; }
	signoff validate signoff/sid_engine.toml

# straps moved away from the pads, and a committed file with one pad missing
power-sources-bad:
	@test -n "$(POWER_ODB)" || { echo "power-sources-bad: no database of sid_engine under $(TOP)"; exit 1; }
	@mkdir -p $(POWER_WORK)
	env POWER_GOOD=$(POWER_ODB) POWER_BAD=$(POWER_WORK)/shifted.odb \
	  openroad -no_init -exit -threads 4 tests/cases/power/shift_vdd_straps.tcl
	@$(call expect_failure,$(BUMP_SOURCES) --odb $(POWER_WORK)/shifted.odb --out $(POWER_WORK)/shifted.toml,$(POWER_WORK)/shifted.log,'pads cover no strap of their rail')
	sed -f tests/cases/power/drop_vss_pad.sed $(POWER_FILE) > $(POWER_WORK)/stale.power.toml
	@if cmp -s $(POWER_FILE) $(POWER_WORK)/stale.power.toml; then echo "drop_vss_pad.sed changes nothing"; exit 1; fi
	@$(call expect_failure,$(MAKE) --no-print-directory power-sources-check POWER_FILE=$(POWER_WORK)/stale.power.toml,$(POWER_WORK)/stale.log,'differs from the sources')

FLAT ?= build/flat
FLAT_STA = sta -no_init -no_splash -exit
FLAT_THREADS ?= 2
FLAT_LANE_NETLIST ?= build/sid_lane/6_final.v
FLAT_TOP_NETLIST ?= build/sid_engine/6_final.v
FLAT_LANE_SPEF ?= build/sid_lane/6_final.spef
FLAT_TOP_SPEF ?= build/sid_engine/6_final.spef
FLAT_UNANNOTATED_MAX ?= 50
FLAT_PATHS ?= 200
FLAT_STRICT ?= 0
FLAT_RUNS = $(foreach corner,SS TT FF,$(foreach mode,func shift,$(corner)_$(mode)))

FLAT_ENV = FLAT_LANE_NETLIST=$(FLAT_LANE_NETLIST) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
  FLAT_LANE_SPEF=$(FLAT_LANE_SPEF) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_THREADS=$(FLAT_THREADS) \
  FLAT_UNANNOTATED_MAX=$(FLAT_UNANNOTATED_MAX) FLAT_PATHS=$(FLAT_PATHS)

FLAT_LANE_REPORT ?= build/sid_lane/reports/6_final.rpt
FLAT_SUMMARY = env FLAT_SUMMARY=$(FLAT)/summary.txt FLAT_REPORTS="$(FLAT_RUNS:%=$(FLAT)/%.rpt)" FLAT_STRICT=$(FLAT_STRICT) \
  FLAT_LANE_REPORT=$(FLAT_LANE_REPORT) $(FLAT_STA) scripts/flat_timing.tcl

.PHONY: flat-timing flat-summary flat-timing-bad $(FLAT_RUNS:%=flat-run-%)

# one sta session a corner and mode. make -j2 keeps to four threads.
flat-timing: $(FLAT_RUNS:%=flat-run-%)
	$(FLAT_SUMMARY)

# the table again from the reports as they stand
flat-summary:
	$(FLAT_SUMMARY)

$(FLAT_RUNS:%=flat-run-%): flat-run-%:
	@mkdir -p $(FLAT)/logs
	@rm -f $(FLAT)/$*.rpt $(FLAT)/summary.txt
	env $(FLAT_ENV) FLAT_CORNER=$(word 1,$(subst _, ,$*)) FLAT_MODE=$(word 2,$(subst _, ,$*)) FLAT_REPORT=$(FLAT)/$*.rpt \
	  $(FLAT_STA) scripts/flat_timing.tcl > $(FLAT)/logs/$*.log 2>&1 || { tail -20 $(FLAT)/logs/$*.log; exit 1; }
	@head -16 $(FLAT)/$*.rpt

# a lane SPEF that is not there, and one cut off after its first net
FLAT_BAD = env $(FLAT_ENV) FLAT_CORNER=SS FLAT_MODE=func FLAT_REPORT=$(FLAT)/bad/SS_func.rpt

flat-timing-bad:
	@mkdir -p $(FLAT)/bad
	@rm -f $(FLAT)/bad/absent.spef
	@$(call expect_failure,$(FLAT_BAD) FLAT_LANE_SPEF=$(FLAT)/bad/absent.spef $(FLAT_STA) scripts/flat_timing.tcl,$(FLAT)/bad/absent.log,'missing inputs: .*bad/absent.spef')
	@sed -n '1,/^\*END/p' $(FLAT_LANE_SPEF) > $(FLAT)/bad/truncated_lane.spef
	@$(call expect_failure,$(FLAT_BAD) FLAT_LANE_SPEF=$(FLAT)/bad/truncated_lane.spef $(FLAT_STA) scripts/flat_timing.tcl,$(FLAT)/bad/truncated.log,'drivers lack parasitics')

# clock tree at the registers of each level, one openroad session a corner
CLOCK = build/clock
CLOCK_OPENROAD = openroad -no_init -no_splash -exit -threads 2
CLOCK_STAGE ?= 4_cts
CLOCK_MODE ?= func
CLOCK_LANE_ODB ?= build/sid_lane/$(CLOCK_STAGE).odb
CLOCK_TOP_ODB ?= build/sid_engine/$(CLOCK_STAGE).odb
CLOCK_LANE_SPEF ?= $(if $(filter 6_final,$(CLOCK_STAGE)),build/sid_lane/6_final.spef)
CLOCK_TOP_SPEF ?= $(if $(filter 6_final,$(CLOCK_STAGE)),build/sid_engine/6_final.spef)

clock_env = CLOCK_LEVEL=$(1) CLOCK_STAGE=$(CLOCK_STAGE) CLOCK_ODB=$(2) CLOCK_SPEF=$(3) \
  CLOCK_SDC=constraints/$(1)/$(CLOCK_MODE).sdc CLOCK_THREADS=2

# each corner adds its section to the level's report
clock_report = rm -f $(CLOCK)/$(1)_$(CLOCK_STAGE).txt; \
  for corner in SS TT FF; do \
    env $(call clock_env,$(1),$(2),$(3)) CLOCK_CORNER=$$corner CLOCK_REPORT=$(CLOCK)/$(1)_$(CLOCK_STAGE).txt \
      $(CLOCK_OPENROAD) scripts/clock_report.tcl > $(CLOCK)/logs/$(1)_$(CLOCK_STAGE)_$$corner.log 2>&1 \
      || { tail -20 $(CLOCK)/logs/$(1)_$(CLOCK_STAGE)_$$corner.log; rm -f $(CLOCK)/$(1)_$(CLOCK_STAGE).txt; exit 1; }; \
  done; \
  cat $(CLOCK)/$(1)_$(CLOCK_STAGE).txt

.PHONY: clock-report-lane clock-report-top clock-report-bad

clock-report-lane:
	@mkdir -p $(CLOCK)/logs
	@$(call clock_report,sid_lane,$(CLOCK_LANE_ODB),$(CLOCK_LANE_SPEF))

clock-report-top:
	@mkdir -p $(CLOCK)/logs
	@$(call clock_report,sid_engine,$(CLOCK_TOP_ODB),$(CLOCK_TOP_SPEF))

# a database that is not there, and a clock that reaches no register
CLOCK_BAD = env $(call clock_env,sid_lane,$(CLOCK_LANE_ODB),$(CLOCK_LANE_SPEF)) CLOCK_CORNER=SS CLOCK_REPORT=$(CLOCK)/bad/report.txt

clock-report-bad:
	@mkdir -p $(CLOCK)/bad
	@rm -f $(CLOCK)/bad/absent.odb $(CLOCK)/bad/report.txt
	@$(call expect_failure,$(CLOCK_BAD) CLOCK_ODB=$(CLOCK)/bad/absent.odb $(CLOCK_OPENROAD) scripts/clock_report.tcl,$(CLOCK)/bad/absent.log,'missing inputs: .*bad/absent.odb')
	@$(call expect_failure,$(CLOCK_BAD) CLOCK_SDC=tests/cases/clock/reset_clock.sdc $(CLOCK_OPENROAD) scripts/clock_report.tcl,$(CLOCK)/bad/reset_clock.log,'no register clock pin')

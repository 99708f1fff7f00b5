CHECKS = build/checks
CHECK_OPENROAD = openroad -no_init -exit -threads 4

SLVT_MAX_PCT = 32
VT_DATABASES ?= $(LANE)/3_place.odb $(wildcard $(TOP)/3_place.odb)
DONT_USE_NETLISTS = $(sort $(LANE)/1_synth.v $(filter-out $(CHECKS)/%,$(wildcard build/*/*.v)))
LANE_UTIL_STAGE ?= 3_place
LANE_UTIL_MIN ?= 50
LANE_UTIL_MAX ?= 60

# a bad-input target passes only when its check fails with the expected message
expect_failure = $(1) > $(2) 2>&1; test $$? -ne 0 && grep -q $(3) $(2); status=$$?; cat $(2); exit $$status

.PHONY: checks checks-bad check-xcheck check-xcheck-bad check-cmd-crossing check-cmd-crossing-bad check-merge-proof \
  check-dont-use check-dont-use-bad check-vt-mix check-vt-mix-bad check-utilization check-utilization-bad check-gds-bad

checks: check-xcheck check-cmd-crossing check-dont-use check-vt-mix check-utilization

checks-bad: check-xcheck-bad check-cmd-crossing-bad check-dont-use-bad check-vt-mix-bad check-utilization-bad \
  check-gds-bad

# reset simulation
XCHECK = python3 scripts/reset_xcheck.py --top $(TOP_JSON) --lane $(LANE_JSON)

check-xcheck:
	$(XCHECK) --work $(CHECKS)/xcheck

# Each case is a sed script named after the RTL file that it edits, applied to
# a copy of rtl/ so that the sources stay untouched.
check-xcheck-bad:
	@test -n "$(wildcard tests/cases/xcheck/*.sed)" || { echo "no cases in tests/cases/xcheck"; exit 1; }
	@for case in $(wildcard tests/cases/xcheck/*.sed); do \
	  name=$$(basename $$case .sed); \
	  copy=$(CHECKS)/xcheck_$$name; \
	  rm -rf $$copy && mkdir -p $$copy && cp -r rtl $$copy/rtl || exit 1; \
	  sed -i -f $$case $$copy/rtl/$$name.sv || exit 1; \
	  if cmp -s rtl/$$name.sv $$copy/rtl/$$name.sv; then echo "$$case changes nothing"; exit 1; fi; \
	  echo "== $$case"; \
	  ( $(call expect_failure,$(XCHECK) --rtl $$copy/rtl --work $$copy/work,$$copy/xcheck.log,'^xcheck sid_[a-z]*: FAIL') ) \
	    || exit 1; \
	done

# table commands with the APB reset falling as a command starts, and reaching the bridge up to
# 1 ns late. zero-delay simulation of the whole top cannot show a request that slips past it.
CMD_CROSSING = python3 scripts/cmd_crossing.py

check-cmd-crossing:
	$(CMD_CROSSING) --work $(CHECKS)/cmd_crossing

# cases are sed scripts named after the RTL file that they edit, as for check-xcheck-bad
check-cmd-crossing-bad:
	@test -n "$(wildcard tests/cases/cmd_crossing/*.sed)" || { echo "no cases in tests/cases/cmd_crossing"; exit 1; }
	@for case in $(wildcard tests/cases/cmd_crossing/*.sed); do \
	  name=$$(basename $$case .sed); \
	  copy=$(CHECKS)/cmd_crossing_$$name; \
	  rm -rf $$copy && mkdir -p $$copy && cp -r rtl $$copy/rtl || exit 1; \
	  sed -i -f $$case $$copy/rtl/$$name.sv || exit 1; \
	  if cmp -s rtl/$$name.sv $$copy/rtl/$$name.sv; then echo "$$case changes nothing"; exit 1; fi; \
	  echo "== $$case"; \
	  ( $(call expect_failure,$(CMD_CROSSING) --rtl $$copy/rtl --work $$copy/work,$$copy/cmd_crossing.log,'^cmd_crossing: FAIL. [0-9]* of [0-9]* cases wrote a lane') ) \
	    || exit 1; \
	done

# merge of commit 440913b against the present one. the induction takes about 17 minutes on one
# core, so it stays out of the checks that CI runs.
MERGE_PROOF = $(CHECKS)/merge_proof

check-merge-proof:
	@mkdir -p $(MERGE_PROOF)
	env MERGE_WORK=$(MERGE_PROOF) yosys -q -l $(MERGE_PROOF)/proof.log -c scripts/merge_proof.tcl

# don't-use cells
check-dont-use:
	python3 scripts/check_dont_use.py --tech $(TECH) $(DONT_USE_NETLISTS)

DONT_USE_BAD = python3 scripts/check_dont_use.py --tech $(TECH) tests/cases/dont_use/dffhqx4.v

check-dont-use-bad:
	@mkdir -p $(CHECKS)
	@$(call expect_failure,$(DONT_USE_BAD),$(CHECKS)/dont_use_bad.log,'DFFHQx4_ASAP7_75t_L x1')

# vt mix
check-vt-mix:
	@for database in $(VT_DATABASES); do \
	  env VT_INPUT=$$database VT_SLVT_MAX=$(SLVT_MAX_PCT) $(CHECK_OPENROAD) scripts/check_vt_mix.tcl || exit 1; \
	done

VT_MIX_BAD = env VT_INPUT=tests/cases/vt_mix/slvt_chain.v VT_SLVT_MAX=$(SLVT_MAX_PCT) $(CHECK_OPENROAD) scripts/check_vt_mix.tcl

check-vt-mix-bad:
	@mkdir -p $(CHECKS)
	@$(call expect_failure,$(VT_MIX_BAD),$(CHECKS)/vt_mix_bad.log,'SLVT is .* above')

# lane utilization outside macros and halos
check-utilization:
	env UTIL_ODB=$(LANE)/$(LANE_UTIL_STAGE).odb UTIL_LEVEL=sid_lane UTIL_MIN=$(LANE_UTIL_MIN) UTIL_MAX=$(LANE_UTIL_MAX) \
	  $(CHECK_OPENROAD) scripts/check_utilization.tcl

# the same database against a band below the 53% start
UTILIZATION_BAD = env UTIL_ODB=$(LANE)/$(LANE_UTIL_STAGE).odb UTIL_LEVEL=sid_lane UTIL_MIN=45 UTIL_MAX=50 \
  $(CHECK_OPENROAD) scripts/check_utilization.tcl

check-utilization-bad:
	@mkdir -p $(CHECKS)
	@$(call expect_failure,$(UTILIZATION_BAD),$(CHECKS)/utilization_bad.log,'is outside the band')

# the GDS stream with a block's LEF that is not there: the DEF reader would
# place the block's flipped copies wrongly with only a warning
GDS_BAD = python3 flow/lib/gds.py sid_engine tests/cases/gds/one_block.def $(CHECKS)/gds_bad.gds \
  tests/cases/gds/absent.lef -- tests/cases/gds/absent.gds

check-gds-bad:
	@mkdir -p $(CHECKS)
	@$(call expect_failure,$(GDS_BAD),$(CHECKS)/gds_bad.log,'missing inputs: .*absent.lef')

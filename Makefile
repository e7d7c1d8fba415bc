# Kemi-FRE build
SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3

# Stage logs searched for SDC patterns that match nothing, which OpenSTA
# only warns about. grep exits with 1 only when it has read every log and
# found no such line, and a missing or empty log fails the search.
sdc_search = ( for log in $(1); do [ -s $$log ] || { echo "$$log is missing or empty"; exit 1; }; done; \
               grep -E 'STA-[0-9]+\].* not found' $(1); [ $$? -eq 1 ] )

.PHONY: all ci cases bench model signoff-early signoff function clean release-check way-power

all: ci

# generated bench inputs
cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

# function checks of both levels
function:
	signoff run signoff/kemi_fre.toml --only lock,design,bench -D way_power=signoff/kemi_way_power.no_layout.toml \
	  --out build/signoff_ci/kemi_fre
	signoff run signoff/kemi_way.toml --only lock,design,bench --out build/signoff_ci/kemi_way

# protocol models, outside CI
model:
	$(MAKE) -C model/murphi all

# every CI step, with a pass and fail count
ci:
	bash scripts/ci_steps.sh

# Whole sign-off from a clean checkout, outside CI. SIGNOFF_STEPS can
# name some of the steps of scripts/signoff_steps.sh while working.
signoff:
	bash scripts/signoff_steps.sh $(SIGNOFF_STEPS)

# Each way's power for the top's and the ECO's sign-off, from the way's
# sign-off report on the way's final GDS. It is written again on every
# call, and fails, leaving no file, unless that report was made on that GDS.
WAY_POWER_REPORT ?= $(SIGNOFF_OUT)/kemi_way/report.json

way-power:
	$(PYTHON) scripts/way_power.py --report $(WAY_POWER_REPORT) --gds build/kemi_way/6_final.gds \
	  --out build/kemi_way_power.toml

# Release bars of both levels and of the ECO, after make signoff. Each run
# is a whole sign-off in a folder of its own; the verdicts are printed at
# the end, and any but PASS fails the target.
RELEASE_CONFIGS := kemi_way kemi_fre kemi_fre_eco

release-check: way-power
	@failed=0; for name in $(RELEASE_CONFIGS); do \
	  rm -f build/signoff_release/$$name/report.json; \
	  signoff run signoff/$$name.toml --release -j $${SIGNOFF_JOBS:-8} --out build/signoff_release/$$name \
	    > build/signoff_release.$$name.log 2>&1 || failed=1; \
	  echo "$$name: $$(tail -n 1 build/signoff_release.$$name.log)"; \
	done; [ $$failed = 0 ]

-include flow/kemi_way/way.mk
-include flow/kemi_fre/top.mk
-include flow/views/views.mk
-include scripts/checks.mk
-include flow/eco/eco.mk
-include flow/eco/layout.mk

clean:
	rm -rf build/kemi_way build/kemi_fre build/eco build/views build/signoff_ci build/signoff build/checks \
	  build/signoff_summary build/signoff_release build/checks_eco build/kemi_way_power.toml

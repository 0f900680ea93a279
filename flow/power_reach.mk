# REGISTER LOADS BY REACH (release 1.5)
# Which beat each register group of the tile loads under the tile bench's
# workload replay on the RTL (tools/beat_activity.sh, scripts/beat_activity.py),
# joined with the build's breakdown of the tile by register group. The fault
# run cuts one signal out of the dump and must fail.
POWER_BUILD_DIR ?= $(CURDIR)/build/power
POWER_REACH = $(POWER_BUILD_DIR)/reach/activity
POWER_REACH_TABLES ?= $(POWER_BUILD_DIR)/breakdown/build/tile
POWER_REACH_RTL_REV ?=
.PHONY: power-reach-activity power-reach-activity-fault

power-reach-activity:
	BEAT_RTL_REV=$(POWER_REACH_RTL_REV) tools/beat_activity.sh $(POWER_REACH)
	python3 scripts/beat_activity.py --vcd $(POWER_REACH)/workload.vcd --log $(POWER_REACH)/workload.log \
	  --power $(POWER_REACH_TABLES)/workload.tsv --breakdown $(POWER_REACH_TABLES)/breakdown.json --out $(POWER_REACH)

power-reach-activity-fault: power-reach-activity
	rm -rf $(POWER_REACH)/fault && mkdir -p $(POWER_REACH)/fault
	cp $(POWER_REACH)/workload.log $(POWER_REACH)/fault/
	id=$$(awk '$$1 == "$$scope" { scope = $$3 } $$1 == "$$var" && scope == "u_control" && $$5 == "s12_valid" { print $$4; exit }' \
	  $(POWER_REACH)/workload.vcd) && test -n "$$id" && \
	  awk -v id="$$id" '!($$1 == "$$var" && $$4 == id)' $(POWER_REACH)/workload.vcd > $(POWER_REACH)/fault/workload.vcd
	! python3 scripts/beat_activity.py --vcd $(POWER_REACH)/fault/workload.vcd --log $(POWER_REACH)/fault/workload.log \
	  --out $(POWER_REACH)/fault > $(POWER_REACH)/fault/beat_activity.txt
	grep -E '^FAIL' $(POWER_REACH)/fault/beat_activity.txt

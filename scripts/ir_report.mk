# IR-drop report of the block from both levels' sign-off runs
IR_REPORT_RUN ?=
IR_REPORT_COMMIT ?= $(shell git rev-parse --short HEAD)
IR_REPORT_OUT ?= doc/ir_report.rst
IR_REPORT_PICTURE ?= doc/pictures/ir_drop.png

# the sign-off folders are not prerequisites, so that the report never starts a sign-off run
.PHONY: ir-report
ir-report:
	$(if $(IR_REPORT_RUN),,$(error set IR_REPORT_RUN to the name of the sign-off run, as in runs/signoff.csv))
	python3 scripts/ir_report.py --partition $(BUILD)/signoff/partition --precoder $(or $(IR_REPORT_TOP),$(BUILD)/signoff/precoder) \
		--commit $(IR_REPORT_COMMIT) --run "$(IR_REPORT_RUN)" --out $(IR_REPORT_OUT) --picture $(IR_REPORT_PICTURE)

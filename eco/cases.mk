# cases that the ECO stages must refuse
ECO_CASE_DIR = $(ECO_DIR)/cases

.PHONY: eco-cases

# a patch cell named like a cell of the routed base, which the database will not create twice
eco-cases: $(ROUTE_DIR)/14_fill.odb eco/insert_patch.tcl tests/cases/insert_taken_name.tcl
	@mkdir -p $(ECO_CASE_DIR)/taken_name/reports
	@if env IN=$(ROUTE_DIR)/14_fill OUT=$(ECO_CASE_DIR)/taken_name/15_patch PATCH=tests/cases/insert_taken_name.tcl \
	  SDC=$(SDC_FUNC) REPORTS=$(ECO_CASE_DIR)/taken_name/reports $(PNR_RUN) eco/insert_patch.tcl > $(ECO_CASE_DIR)/taken_name.log 2>&1; then \
	  echo "eco-cases: tests/cases/insert_taken_name.tcl was not caught, see $(ECO_CASE_DIR)/taken_name.log" >&2; exit 1; \
	elif grep -q 'insert_patch: cell _045508_ cannot be created, the name is taken' $(ECO_CASE_DIR)/taken_name.log; then \
	  echo "eco-cases: tests/cases/insert_taken_name.tcl caught: $$(grep -m1 'insert_patch: cell' $(ECO_CASE_DIR)/taken_name.log)"; \
	else \
	  echo "eco-cases: tests/cases/insert_taken_name.tcl failed for another reason, see $(ECO_CASE_DIR)/taken_name.log" >&2; exit 1; \
	fi

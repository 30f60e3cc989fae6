# ============================================================================
# ci.mk : checks run by continuous integration on every landing
# ============================================================================

SIGNOFF_CI := build/signoff_ci
CI_JOBS    ?= 4
PYTHON     ?= python3

.PHONY: ci ci-model ci-docs ci-function-tile ci-function-top ci-flow ci-early ci-own-bad

ci: ci-model ci-docs ci-function-tile ci-function-top ci-flow ci-early ci-own-bad
	@echo "ci: every step passed"

# ----------------------------------------------------------------------------
# Model and documents
# ----------------------------------------------------------------------------

ci-model:
	$(PYTHON) -m model.cycles
	$(PYTHON) -m model.check_accuracy
	$(PYTHON) -m model.check_gram_schmidt

ci-docs:
	for file in doc/*.rst runs/*.rst; do $(PYTHON) -m docutils --halt=2 $$file /dev/null || exit 1; done

# ----------------------------------------------------------------------------
# Sign-off function groups, each level in its own folder
# ----------------------------------------------------------------------------

ci-function-tile:
	signoff run signoff/bfw_tile.toml --only lock,design,bench,mutants,coverage -j $(CI_JOBS) --out $(SIGNOFF_CI)/bfw_tile

ci-function-top:
	signoff run signoff/bfw_top.toml --only lock,design,bench,mutants,coverage -j $(CI_JOBS) --out $(SIGNOFF_CI)/bfw_top

# ----------------------------------------------------------------------------
# Tile through placement, floorplan check, early sign-off of both levels
# ----------------------------------------------------------------------------

ci-flow:
	$(MAKE) THREADS=$(CI_JOBS) flow-ci

ci-early: ci-flow synth-bfw_top
	signoff run signoff/bfw_tile.toml --early build/bfw_tile/5_place.odb -j $(CI_JOBS) --out $(SIGNOFF_CI)/bfw_tile.early
	signoff run signoff/bfw_top.toml --early build/bfw_top/1_synth.v -j $(CI_JOBS) --out $(SIGNOFF_CI)/bfw_top.early

# ----------------------------------------------------------------------------
# Own checks, each seen to fail on its bad input (exit code 1)
# ----------------------------------------------------------------------------

define expect_fail
	$(1); status=$$?; if [ $$status -ne 1 ]; then echo "ci: expected a failure (exit 1), got $$status: $(1)"; exit 1; fi
endef

ci-own-bad: ci-flow
	$(call expect_fail,$(PYTHON) -m model.check_accuracy --without-sign-rule > /dev/null)
	$(call expect_fail,$(PYTHON) -m model.check_gram_schmidt --duplicate)
	$(call expect_fail,CHECK_DIRS=build/bfw_tile CHECK_SETTINGS=tests/cases/check_floorplan_bad_settings.tcl openroad -exit -no_init scripts/check_floorplan.tcl)
	$(call expect_fail,$(PYTHON) scripts/gated_flops.py tests/cases/checks/gated_flops_bad.v)
	$(call expect_fail,$(PYTHON) scripts/scan_ports.py tests/cases/checks/scan_ports_bad.v)
	$(call expect_fail,$(PYTHON) scripts/slvt_share.py tests/cases/checks/slvt_share_bad.def)
	$(call expect_fail,$(PYTHON) scripts/outline.py tests/cases/checks/outline_tile_bad.def)
	$(call expect_fail,$(PYTHON) scripts/outline.py tests/cases/checks/outline_top_bad.def --lef tests/cases/checks/tile_abstract.lef)
	$(call expect_fail,$(PYTHON) scripts/four_state.py bfw_tile --netlist tests/cases/checks/four_state_bad_tile.v --work build/checks/four_state/bad_tile)
	$(call expect_fail,$(PYTHON) scripts/scan_shift.py --netlist tests/cases/scan/swapped_chains.v --chains tests/cases/scan/swapped_chains.txt)
	$(call expect_fail,$(PYTHON) scripts/scan_shift.py --netlist tests/cases/scan/inverted_clock.v --chains tests/cases/scan/inverted_clock.txt)
	$(call expect_fail,$(PYTHON) scripts/scan_shift.py --netlist tests/cases/scan/gate_test_low.v --chains tests/cases/scan/gate_test_low.txt)
	$(call expect_fail,$(PYTHON) scripts/ir_total.py --tile tests/cases/ir/tile_report_bad.json --top tests/cases/ir/top_report_bad.json --no-freshness)
	$(call expect_fail,$(PYTHON) scripts/ir_total.py --tile tests/cases/ir/tile_report_bad.json --top tests/cases/ir/top_report_bad.json)

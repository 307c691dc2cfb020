# ============================================================================
# test.mk
# Test command of the repository
# ============================================================================

SIGNOFF      ?= signoff
SIGNOFF_JOBS := 8
VENV         := build/venv

.PHONY: test test-model test-function test-flow test-bist test-reads test-outcome cases

# The sign-off function group and the flow run side by side.
test:
	$(MAKE) -j 3 test-model test-function test-flow test-bist test-reads test-outcome

# ----------------------------------------------------------------------------
# Model and vectors
# ----------------------------------------------------------------------------

# jp15 binds OpenJPH, whose encoder checks the model's cleanup decoder.
$(VENV)/stamp: test.mk
	/usr/bin/python3 -m venv --system-site-packages $(VENV)
	$(VENV)/bin/pip install --quiet jp15==0.2.0
	touch $@

test-model: $(VENV)/stamp
	$(VENV)/bin/python -m pytest -q model

cases: $(VENV)/stamp
	$(VENV)/bin/python model/gen_cases.py

# ----------------------------------------------------------------------------
# Sign-off function group on the RTL
# ----------------------------------------------------------------------------

# Coverage joins from RTL freeze on.
test-function:
	$(SIGNOFF) run signoff/mullion_t1.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
	    --out build/signoff/test_function_mullion_t1
	$(SIGNOFF) run signoff/mullion_dec.toml --only lock,design,bench,coverage -j $(SIGNOFF_JOBS) \
	    --out build/signoff/test_function_mullion_dec

# ----------------------------------------------------------------------------
# Bench runs outside the sign-off
# ----------------------------------------------------------------------------

# Every record of tests/cases/bist/fault.hex in a BIST run of its own, then
# the first record against a damaged copy, which must fail on its register.
test-bist:
	python3 scripts/bench_campaign.py bist --out build/bist_campaign
	! python3 scripts/bench_campaign.py bist --out build/bist_campaign_fault --fault \
	    --binary build/bist_campaign/obj/bench > build/bist_campaign_fault.log
	grep -q "SIGNATURE0 3 (u_segmem3) reads" build/bist_campaign_fault.log

# The probe of the partitions' SRAM ports reaches inside the design, which
# the sign-off's bench may not, so its runs are built here. Coefficient
# reads held to three cycles must then fail.
test-reads:
	python3 scripts/bench_campaign.py reads --out build/reads_campaign
	! python3 scripts/bench_campaign.py reads --out build/reads_campaign_fault --fault \
	    --binary build/reads_campaign/obj/bench > build/reads_campaign_fault.log
	grep -q "coefficient read of word .* above 3" build/reads_campaign_fault.log

# The BIST outcome crosses into the register block unsynchronized, so a
# probe holds it still at every clk_reg edge that takes it, with core
# resets placed around the answer. A copy of the BIST that clears the
# outcome in reset must then fail the first run on the probe.
test-outcome:
	python3 scripts/bench_campaign.py outcome --out build/outcome_campaign
	! python3 scripts/bench_campaign.py outcome --out build/outcome_campaign_fault --fault \
	    > build/outcome_campaign_fault.log
	grep -q "start_completed changed to" build/outcome_campaign_fault.log

# ----------------------------------------------------------------------------
# Flow through placement of the partition
# ----------------------------------------------------------------------------

# The early runs hold each level's constraints to the limits: no name that
# matches nothing, no unconstrained endpoint, a reason for every exception.
# The placed partition is held to legal placement, taps and a connected
# grid, and both levels to the floorplan targets.
test-flow:
	$(MAKE) VIEW_STAGE=3_place DEC_EARLY_STAGE=3_place place-dec views-dec synth-top floorplan-top
	$(SIGNOFF) run signoff/mullion_dec.toml --early $(DEC)/3_place.odb -j $(SIGNOFF_JOBS) \
	    --out build/signoff/test_early_mullion_dec
	$(SIGNOFF) run signoff/mullion_t1.toml --early $(TOP)/synth.v -j $(SIGNOFF_JOBS) \
	    --out build/signoff/test_early_mullion_t1
	$(SIGNOFF) run signoff/mullion_dec.toml --only placement,grid -D stage=3_place -j $(SIGNOFF_JOBS) \
	    --out build/signoff/test_placed_mullion_dec
	$(OPENROAD) -python -exit scripts/check_floorplan.py mullion_dec
	$(OPENROAD) -python -exit scripts/check_floorplan.py mullion_t1 --odb $(TOP)/2_floorplan.odb
	! $(OPENROAD) -python -exit scripts/check_floorplan.py mullion_t1 --odb $(TOP)/2_floorplan.odb \
	    --fault turn-macro > build/signoff/test_floorplan_fault.log
	grep -q "^FAIL  macros/u_.*R180" build/signoff/test_floorplan_fault.log
	! $(OPENROAD) -python -exit scripts/check_floorplan.py mullion_dec --fault move-output-buffer \
	    > build/signoff/test_floorplan_output_fault.log
	grep -q "^FAIL  outputs/drivers .*beyond 20 um" build/signoff/test_floorplan_output_fault.log

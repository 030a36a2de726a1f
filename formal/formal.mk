# Acknowledge order of the sync table, proved on smmu_sync (make signoff, not CI)

ACK_PROOF_DIR := $(BUILD)/formal/ack_order
ACK_PROOF_CASES := tests/cases/ack_order
ACK_PROOF_FILES := formal/ack_order.sby formal/ack_order_check.sv formal/proof_models.sv \
	$(addprefix rtl/,smmu_pkg.sv clock_gate.sv count_compare.sv count_increment.sv find_first_set.sv \
	find_oldest.sv onehot_encode.sv slot_lookup.sv sram_cnt_64x64.sv smmu_sync.sv)

# The RTL and the sign-off mutants that only reorder acknowledges must be
# proved. Each broken copy must fail at its own assertion.
ACK_PROOF_PASS := rtl mutant_21 mutant_100 mutant_105
ACK_PROOF_FAIL := dropped_ack ack_gap
ACK_PROOF_EXPECT.dropped_ack := ack_on_release
ACK_PROOF_EXPECT.ack_gap := due_bound

.PHONY: ack-order-proof

ack-order-proof: $(foreach case,$(ACK_PROOF_PASS),$(ACK_PROOF_DIR)/$(case)/proved) \
		$(ACK_PROOF_DIR)/rtl/covered \
		$(foreach case,$(ACK_PROOF_FAIL),$(ACK_PROOF_DIR)/$(case)/failed)
	@cat $^

# sources, with the case's patch applied
$(ACK_PROOF_DIR)/%/copied: $(ACK_PROOF_FILES) $(wildcard $(ACK_PROOF_CASES)/*.patch)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp --parents $(ACK_PROOF_FILES) $(@D)
	$(if $(filter-out rtl,$*),patch -d $(@D) -p1 --quiet < $(ACK_PROOF_CASES)/$*.patch)
	touch $@

# Only a proof by induction passes. A bounded result, a time-out or an error fails.
$(ACK_PROOF_DIR)/%/proved: $(ACK_PROOF_DIR)/%/copied
	rm -rf $(@D)/prove
	cd $(@D)/formal && sby -f -d ../prove ack_order.sby prove > ../prove.log 2>&1 || true
	grep -q "^PASS" $(@D)/prove/status && grep -q "successful proof by k-induction" $(@D)/prove/logfile.txt \
		|| { grep "summary" $(@D)/prove.log; echo "$*: not proved"; exit 1; }
	echo "$*: proved by k-induction, $$(grep -o 'Elapsed clock time.*' $(@D)/prove/logfile.txt)" > $@

$(ACK_PROOF_DIR)/%/failed: $(ACK_PROOF_DIR)/%/copied
	rm -rf $(@D)/prove
	cd $(@D)/formal && sby -f -d ../prove ack_order.sby prove > ../prove.log 2>&1 || true
	grep -q "^FAIL" $(@D)/prove/status && grep -q "failed assertion .*\.$(ACK_PROOF_EXPECT.$*) " $(@D)/prove/logfile.txt \
		|| { grep "summary" $(@D)/prove.log; echo "$*: did not fail at $(ACK_PROOF_EXPECT.$*)"; exit 1; }
	echo "$*: fails as it must, $$(grep -o 'failed assertion .*' $(@D)/prove/logfile.txt | head -n 1)" > $@

# Every entry can wait the full bound, and several can be due at once.
$(ACK_PROOF_DIR)/rtl/covered: $(ACK_PROOF_DIR)/rtl/copied
	rm -rf $(@D)/cover
	cd $(@D)/formal && sby -f -d ../cover ack_order.sby cover > ../cover.log 2>&1 || true
	grep -q "^PASS" $(@D)/cover/status || { grep "summary" $(@D)/cover.log; echo "rtl: cover not reached"; exit 1; }
	grep -o "reached cover statement .*" $(@D)/cover/logfile.txt | sed "s/^/rtl: /" > $@

# Sign-off mutants that survive the bench, each proved equal to the RTL by a
# miter of the unit and its mutated copy, and the guarantees that the miters
# assume: the ring node's, the translation pipeline's for the TLB fill, and
# the sync unit's and tracker's for the count compare (make signoff, not CI)

MUTANT_PROOF_DIR := $(BUILD)/formal/mutants
MUTANT_PROOF_CASES := tests/cases/mutant_proofs
MUTANT_PROOF_FILES := $(wildcard formal/mutant_*.sby) $(wildcard formal/*_miter.sv) \
	formal/ring_request.sby formal/ring_request_check.sv \
	formal/fill_page.sby formal/fill_page_check.sv formal/translate_models.sv formal/proof_models.sv \
	formal/step_register.v tb/cells/ICGx1_ASAP7_75t_R.sv \
	formal/sync_limit.sby formal/sync_limit_check.sv formal/arith_models.sv formal/arith_units.sby \
	formal/tracker_report.sby formal/tracker_report_check.sv formal/sync_classify.sby formal/sync_classify_check.sv \
	$(addprefix rtl/,smmu_pkg.sv synchronizer.sv count_compare.sv find_first_set.sv find_oldest.sv \
	smmu_registers.sv smmu_ring.sv clock_gate.sv sram_ctx_256x128.sv sram_tlb_256x256.sv sram_wc_256x64.sv \
	smmu_context.sv smmu_tlb.sv smmu_walker.sv smmu_translate.sv \
	count_increment.sv onehot_encode.sv slot_lookup.sv sram_cnt_64x64.sv smmu_sync.sv smmu_egress.sv)

# The proofs must pass, and each broken copy must fail at its named assertion.
MUTANT_PROOF_PASS := b_match_35 group_above_53 req_armed ring_request fill_page_99 missed_page \
	sync_limit_entry0 sync_limit_entry1 sync_limit_entry2 sync_limit_entry3 tracker_report arith_units \
	sync_classify_entry0 sync_classify_entry1 sync_classify_entry2 sync_classify_entry3
MUTANT_PROOF_FAIL := b_match_34 group_above_53_high req_armed_ring_free ring_request_kept \
	fill_page_99_free missed_page_t2_reload sync_limit_search_older_bump tracker_report_search_second_b \
	arith_units_above_53 sync_classify_entry0_full_ring

MUTANT_UNIT.b_match := find_oldest
MUTANT_UNIT.group_above := count_compare
MUTANT_UNIT.req_armed := smmu_registers
MUTANT_UNIT.fill_page := smmu_tlb
MUTANT_SBY.b_match := mutant_b_match
MUTANT_SBY.group_above := mutant_limit_compare
MUTANT_SBY.req_armed := mutant_accept
MUTANT_SBY.ring_request := ring_request
MUTANT_SBY.fill_page := mutant_fill_page
MUTANT_SBY.missed_page := fill_page
MUTANT_EXPECT.ring_request := request_in_reset
MUTANT_EXPECT.missed_page := t2_at_miss

# The count compare's guarantee is proved for each sync entry in turn, since
# the four together did not finish in 10 min. The broken copies need a
# bounded search of their own, because the counter clear takes 64 cycles.
$(foreach entry,0 1 2 3,$(eval MUTANT_SBY.sync_limit_entry$(entry) := sync_limit))
$(foreach entry,0 1 2 3,$(eval MUTANT_TASK.sync_limit_entry$(entry) := entry$(entry)))
$(foreach entry,0 1 2 3,$(eval MUTANT_SBY.sync_classify_entry$(entry) := sync_classify))
$(foreach entry,0 1 2 3,$(eval MUTANT_TASK.sync_classify_entry$(entry) := entry$(entry)))
MUTANT_EXPECT.sync_classify_entry0 := classify_age
MUTANT_SBY.sync_limit_search := sync_limit
MUTANT_TASK.sync_limit_search := search
MUTANT_EXPECT.sync_limit_search := entry_limit_sum
MUTANT_SBY.tracker_report_search := tracker_report
MUTANT_TASK.tracker_report_search := search
MUTANT_EXPECT.tracker_report_search := report_unreported
MUTANT_SBY.tracker_report := tracker_report
MUTANT_TASK.tracker_report := prove
MUTANT_SBY.arith_units := arith_units
MUTANT_EXPECT.arith_units := compare_above

# A case's unit, proof and expected assertion are named by the start of its
# name. A case without a unit checks the RTL, patched or not.
MUTANT_FAMILIES := b_match group_above req_armed ring_request fill_page missed_page \
	sync_limit_entry0 sync_limit_entry1 sync_limit_entry2 sync_limit_entry3 sync_limit_search \
	tracker_report_search tracker_report arith_units \
	sync_classify_entry0 sync_classify_entry1 sync_classify_entry2 sync_classify_entry3

mutant_family = $(firstword $(foreach family,$(MUTANT_FAMILIES),$(if $(filter $(family)%,$(1)),$(family))))
mutant_unit = $(MUTANT_UNIT.$(call mutant_family,$(1)))
mutant_sby = $(MUTANT_SBY.$(call mutant_family,$(1)))
mutant_task = $(MUTANT_TASK.$(call mutant_family,$(1)))
mutant_expect = $(or $(MUTANT_EXPECT.$(call mutant_family,$(1))),outputs_equal)

.PHONY: mutant-proofs

mutant-proofs: $(foreach case,$(MUTANT_PROOF_PASS),$(MUTANT_PROOF_DIR)/$(case)/proved) \
		$(foreach case,$(MUTANT_PROOF_FAIL),$(MUTANT_PROOF_DIR)/$(case)/failed)
	@cat $^

# The patch may also touch the miter. The patched unit is renamed to
# UNIT_mutant and the original is put back beside it.
$(MUTANT_PROOF_DIR)/%/copied: $(MUTANT_PROOF_FILES) $(wildcard $(MUTANT_PROOF_CASES)/*.patch)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp --parents $(MUTANT_PROOF_FILES) $(@D)
	$(if $(wildcard $(MUTANT_PROOF_CASES)/$*.patch),patch -d $(@D) -p1 --quiet < $(MUTANT_PROOF_CASES)/$*.patch)
	$(if $(call mutant_unit,$*),sed 's/^module $(call mutant_unit,$*)\b/module $(call mutant_unit,$*)_mutant/' \
		$(@D)/rtl/$(call mutant_unit,$*).sv > $(@D)/rtl/$(call mutant_unit,$*)_mutant.sv)
	$(if $(call mutant_unit,$*),grep -q "^module $(call mutant_unit,$*)_mutant" $(@D)/rtl/$(call mutant_unit,$*)_mutant.sv)
	$(if $(call mutant_unit,$*),! cmp -s rtl/$(call mutant_unit,$*).sv $(@D)/rtl/$(call mutant_unit,$*).sv)
	$(if $(call mutant_unit,$*),cp rtl/$(call mutant_unit,$*).sv $(@D)/rtl/)
	touch $@

# Only an unbounded proof passes (k-induction, or a converged PDR). A bounded
# result, a time-out or an error fails.
$(MUTANT_PROOF_DIR)/%/proved: $(MUTANT_PROOF_DIR)/%/copied
	rm -rf $(@D)/prove
	cd $(@D)/formal && sby -f -d ../prove $(call mutant_sby,$*).sby $(call mutant_task,$*) > ../prove.log 2>&1 || true
	grep -q "^PASS" $(@D)/prove/status \
		&& grep -q "successful proof by k-induction\|Property proved" $(@D)/prove/logfile.txt \
		|| { grep "summary\|DONE" $(@D)/prove.log; echo "$*: not proved"; exit 1; }
	echo "$*: proved, $$(grep -o 'successful proof by k-induction\|Property proved' $(@D)/prove/logfile.txt | head -n 1), $$(grep -o 'Elapsed clock time.*' $(@D)/prove/logfile.txt)" > $@

$(MUTANT_PROOF_DIR)/%/failed: $(MUTANT_PROOF_DIR)/%/copied
	rm -rf $(@D)/prove
	cd $(@D)/formal && sby -f -d ../prove $(call mutant_sby,$*).sby $(call mutant_task,$*) > ../prove.log 2>&1 || true
	grep -q "^FAIL" $(@D)/prove/status && grep -q "failed assertion .*\.$(call mutant_expect,$*) " $(@D)/prove/logfile.txt \
		|| { grep "summary\|DONE" $(@D)/prove.log; echo "$*: did not fail at $(call mutant_expect,$*)"; exit 1; }
	echo "$*: fails as it must, $$(grep -o 'failed assertion .*' $(@D)/prove/logfile.txt | head -n 1)" > $@

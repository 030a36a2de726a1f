# Protocol models and the reference model's self-test, run outside CI

MODEL_BUILD := $(BUILD)/model
MURPHI_MODELS := messages counters

model: $(foreach name,$(MURPHI_MODELS),$(MODEL_BUILD)/$(name).log)
	cd model && python3 -m unittest test_smmu_model

# A model passes only when the verifier ends with "No error found".
$(MODEL_BUILD)/%.log: model/murphi/%.m
	@command -v rumur >/dev/null || { echo "rumur is missing: install the Debian package rumur"; exit 1; }
	mkdir -p $(MODEL_BUILD)
	rumur --deadlock-detection stuck --pack-state off --output $(MODEL_BUILD)/$*.c $<
	cc -O2 -mcx16 -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	$(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.out 2>&1 || { grep -v "states explored" $(MODEL_BUILD)/$*.out | tail -n 60; exit 1; }
	grep -q "No error found" $(MODEL_BUILD)/$*.out
	grep "rules fired in" $(MODEL_BUILD)/$*.out | tail -n 1
	mv $(MODEL_BUILD)/$*.out $@

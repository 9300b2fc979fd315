# MURPHI PROTOCOL MODELS
MURPHI_CHECK := sh model/murphi/check_model.sh
ROUTE_NEVER_HELD := walk returned a route that no trie version held

.PHONY: model model-cases
model:
	$(MURPHI_CHECK) messages messages pass
	$(MURPHI_CHECK) messages messages_no_fence "$(ROUTE_NEVER_HELD)" USE_FENCE
	$(MURPHI_CHECK) messages messages_early_link "$(ROUTE_NEVER_HELD)" LINK_AFTER_CHILD
	$(MURPHI_CHECK) messages messages_early_fence "$(ROUTE_NEVER_HELD)" FENCE_AFTER_UNLINK WALK_WAITS_OWN_PORT
	$(MURPHI_CHECK) bank_pipeline bank_pipeline pass
	$(MURPHI_CHECK) bank_pipeline bank_pipeline_no_follower_wait pass WAIT_FOR_FOLLOWER
	$(MURPHI_CHECK) bank_pipeline bank_pipeline_no_priority "follower missed the write-back register" \
	    FOLLOWER_PRIORITY WALKER_READS
	$(MURPHI_CHECK) bank_pipeline bank_pipeline_no_accept_stall "select register starved" ACCEPT_STALL WALKER_READS
	$(MURPHI_CHECK) bank_pipeline bank_pipeline_no_accept_follow "parked calls point at an older held call" \
	    ACCEPT_FOLLOW WALKER_READS
	$(MURPHI_CHECK) bank_pipeline bank_pipeline_no_wait_limit "reader starved" WAIT_LIMIT WALKER_READS
	$(MURPHI_CHECK) bank_pipeline bank_pipeline_early_release "reader read a word in its write cycle" \
	    RELEASE_AFTER_WRITE WALKER_READS
	$(MURPHI_CHECK) bank_pipeline bank_pipeline_no_start_rule "read data landed on a held capture" \
	    START_RULE WALKER_READS SLOTS=5 OFFERS=9

# ENGINE TEST CASES
# Each counterexample run above leaves out the walker, whose reads the engine test cannot place, and its
# trace is turned into tests/cases/murphi_bank_NAME.txt. Run after make model. Three cases of random
# offers check the model against the bank beyond the counterexamples.
MURPHI_CASE := python3 model/murphi/trace_case.py
comma := ,
murphi_case = $(MURPHI_CASE) build/murphi/bank_pipeline_$(1).log --name bank_$(2) \
	--run bank_pipeline_$(1) --switches "$(3) and WALKER_READS false$(4)" --output tests/cases/murphi_bank_$(2).txt

model-cases:
	$(call murphi_case,no_priority,follower_priority,FOLLOWER_PRIORITY)
	$(call murphi_case,no_accept_stall,accept_stall,ACCEPT_STALL)
	$(call murphi_case,no_accept_follow,accept_follow,ACCEPT_FOLLOW)
	$(call murphi_case,no_wait_limit,wait_limit,WAIT_LIMIT)
	$(call murphi_case,early_release,early_release,RELEASE_AFTER_WRITE)
	$(call murphi_case,no_start_rule,start_rule,START_RULE,$(comma) 5 slots and K3 offered)
	$(MURPHI_CASE) --random 1 --name bank_random_1 --output tests/cases/murphi_bank_random_1.txt
	$(MURPHI_CASE) --random 2 --calls 60 --name bank_random_2 --output tests/cases/murphi_bank_random_2.txt
	$(MURPHI_CASE) --random 3 --calls 60 --name bank_random_3 --output tests/cases/murphi_bank_random_3.txt

# MURPHI PROTOCOL MODELS
MURPHI_CHECK := sh model/murphi/check_model.sh
ROUTE_NEVER_HELD := walk returned a route that no trie version held

# The control runs offer fetch-add and lookup only, and fetch-add adds 2, so the words stay in {0, 2}. The
# code runs offer every op, either on K0 and K1 at three slots without the walker, or on K0 alone. Any of
# them at full size runs past five minutes.
CONTROL := CODES=2 ADD_OPERAND=2
CODE_CUT := WALKER_READS KEYS=2 SLOTS=3

MURPHI_RUNS := messages messages_no_fence messages_early_link messages_early_fence \
               bank_pipeline bank_pipeline_no_follower_wait bank_pipeline_no_priority \
               bank_pipeline_no_accept_stall bank_pipeline_no_accept_follow bank_pipeline_no_wait_limit \
               bank_pipeline_early_release bank_pipeline_no_start_rule \
               bank_pipeline_codes bank_pipeline_codes_one_key bank_pipeline_no_code_forward

.PHONY: model model-cases $(addprefix murphi-,$(MURPHI_RUNS))

# Each run is a target of its own, so make -k reports every run. They go one at a time, because each
# verifier takes every thread it is given.
.NOTPARALLEL: model
model: $(addprefix murphi-,$(MURPHI_RUNS))

murphi-messages:
	$(MURPHI_CHECK) messages messages pass
murphi-messages_no_fence:
	$(MURPHI_CHECK) messages messages_no_fence "$(ROUTE_NEVER_HELD)" USE_FENCE
murphi-messages_early_link:
	$(MURPHI_CHECK) messages messages_early_link "$(ROUTE_NEVER_HELD)" LINK_AFTER_CHILD
murphi-messages_early_fence:
	$(MURPHI_CHECK) messages messages_early_fence "$(ROUTE_NEVER_HELD)" FENCE_AFTER_UNLINK WALK_WAITS_OWN_PORT
murphi-bank_pipeline:
	$(MURPHI_CHECK) bank_pipeline bank_pipeline pass $(CONTROL)
murphi-bank_pipeline_no_follower_wait:
	$(MURPHI_CHECK) bank_pipeline bank_pipeline_no_follower_wait pass WAIT_FOR_FOLLOWER $(CONTROL)
murphi-bank_pipeline_no_priority:
	$(MURPHI_CHECK) bank_pipeline bank_pipeline_no_priority "follower missed the write-back register" \
	    FOLLOWER_PRIORITY WALKER_READS $(CONTROL)
murphi-bank_pipeline_no_accept_stall:
	$(MURPHI_CHECK) bank_pipeline bank_pipeline_no_accept_stall "select register starved" \
	    ACCEPT_STALL WALKER_READS $(CONTROL)
murphi-bank_pipeline_no_accept_follow:
	$(MURPHI_CHECK) bank_pipeline bank_pipeline_no_accept_follow "parked calls point at an older held call" \
	    ACCEPT_FOLLOW WALKER_READS $(CONTROL)
murphi-bank_pipeline_no_wait_limit:
	$(MURPHI_CHECK) bank_pipeline bank_pipeline_no_wait_limit "reader starved" WAIT_LIMIT WALKER_READS $(CONTROL)
murphi-bank_pipeline_early_release:
	$(MURPHI_CHECK) bank_pipeline bank_pipeline_early_release "reader read a word in its write cycle" \
	    RELEASE_AFTER_WRITE WALKER_READS $(CONTROL)
murphi-bank_pipeline_no_start_rule:
	$(MURPHI_CHECK) bank_pipeline bank_pipeline_no_start_rule "read data landed on a held capture" \
	    START_RULE WALKER_READS SLOTS=5 KEYS=4 $(CONTROL)
murphi-bank_pipeline_codes:
	$(MURPHI_CHECK) bank_pipeline bank_pipeline_codes pass $(CODE_CUT)
murphi-bank_pipeline_codes_one_key:
	$(MURPHI_CHECK) bank_pipeline bank_pipeline_codes_one_key pass KEYS=1
murphi-bank_pipeline_no_code_forward:
	$(MURPHI_CHECK) bank_pipeline bank_pipeline_no_code_forward "execute saw a word that no serial order gives" \
	    FORWARD_NEW_CODES $(CODE_CUT)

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
	$(MURPHI_CASE) build/murphi/bank_pipeline_no_code_forward.log --name bank_code_forward \
	    --run bank_pipeline_no_code_forward --output tests/cases/murphi_bank_code_forward.txt \
	    --switches "FORWARD_NEW_CODES and WALKER_READS false$(comma) 3 slots and K0 and K1 offered"

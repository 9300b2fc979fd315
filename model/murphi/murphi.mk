# MURPHI PROTOCOL MODELS
MURPHI_CHECK := sh model/murphi/check_model.sh
ROUTE_NEVER_HELD := walk returned a route that no trie version held

.PHONY: model
model:
	$(MURPHI_CHECK) messages messages pass
	$(MURPHI_CHECK) messages messages_no_fence "$(ROUTE_NEVER_HELD)" USE_FENCE
	$(MURPHI_CHECK) messages messages_early_link "$(ROUTE_NEVER_HELD)" LINK_AFTER_CHILD
	$(MURPHI_CHECK) messages messages_early_fence "$(ROUTE_NEVER_HELD)" FENCE_AFTER_UNLINK WALK_WAITS_OWN_PORT
	$(MURPHI_CHECK) bank_pipeline bank_pipeline pass
	$(MURPHI_CHECK) bank_pipeline bank_pipeline_no_priority "follower missed the write-back register" FOLLOWER_PRIORITY
	$(MURPHI_CHECK) bank_pipeline bank_pipeline_no_accept_stall "select register starved" ACCEPT_STALL

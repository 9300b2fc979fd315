FORMAL            := build/formal
ALU_RTL           ?= rtl/engine
ALU_PROOF_TIMEOUT := 600

.PHONY: alu-proof alu-proof-planted

# BANK ALU AGAINST THE SPECIFICATION
# Anything but a finished proof fails, an undecided one and a time-out included.
alu-proof:
	@command -v sby >/dev/null || { echo "FAIL alu-proof: sby is not on PATH"; exit 1; }
	@test -f $(ALU_RTL)/bank_alu.sv || { echo "FAIL alu-proof: no $(ALU_RTL)/bank_alu.sv"; exit 1; }
	@rm -rf $(FORMAL)/alu && mkdir -p $(FORMAL)
	@started=$$(date +%s); \
	  ALU_RTL=$(ALU_RTL) timeout $(ALU_PROOF_TIMEOUT) sby -f -d $(FORMAL)/alu verif/formal/alu.sby \
	    > $(FORMAL)/alu.log 2>&1; status=$$?; seconds=$$(( $$(date +%s) - started )); \
	  if [ $$status = 0 ] && grep -q '^PASS' $(FORMAL)/alu/status 2>/dev/null \
	     && grep -q 'successful proof by k-induction' $(FORMAL)/alu.log; then \
	    echo "PASS alu-proof: bank_alu equals the specification for every input ($$seconds s)"; \
	  elif [ $$status = 124 ]; then \
	    echo "FAIL alu-proof: no answer within $(ALU_PROOF_TIMEOUT) s"; exit 1; \
	  else \
	    grep -E 'failed assertion|ERROR' $(FORMAL)/alu.log | awk '!seen[$$0]++' | sed 's/^/  /'; \
	    echo "FAIL alu-proof: sby ended with status $$status ($$(cat $(FORMAL)/alu/status 2>/dev/null || echo no status)),"\
	         "log in $(FORMAL)/alu.log"; exit 1; \
	  fi

# PLANTED FAULTS
alu-proof-planted:
	@python3 verif/formal/alu_planted.py --rtl $(ALU_RTL) --work $(FORMAL)/planted --timeout $(ALU_PROOF_TIMEOUT)

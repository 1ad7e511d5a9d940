# Sequential miter proofs of single RTL changes (outside CI: about 2 minutes each, several in
# parallel with PROOF_JOBS).
#
#   make proofs          every entry of tests/formal/proofs.toml; the last line counts them
#   make proof P=NAME    one entry
#   make scopes          the proof scopes again from rtl/mru.sv (generated files, committed)
#
# An entry passes when its verdict is the one it expects (PROVEN, or COUNTEREXAMPLE for a
# change that the testbench catches). An undecided or bounded run never passes.

FORMAL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
FORMAL_BUILD ?= $(if $(BUILD),$(BUILD),build)/formal
PROOF_JOBS ?= 4
PROOF_TIMEOUT ?= 1800
PYTHON ?= python3

.PHONY: proofs proof scopes

proofs:
	@mkdir -p $(FORMAL_BUILD); \
	names=$$($(PYTHON) -c "import tomllib; print(' '.join(p['name'] for p in tomllib.load(open('$(FORMAL_DIR)/proofs.toml', 'rb'))['proof']))"); \
	printf '%s\n' $$names | xargs -P $(PROOF_JOBS) -I{} sh -c \
	  '$(PYTHON) $(FORMAL_DIR)/prove.py {} --build $(FORMAL_BUILD) --timeout $(PROOF_TIMEOUT) > $(FORMAL_BUILD)/{}.out 2>&1 || true'; \
	passed=0; failed=0; \
	for n in $$names; do \
	  line=$$(tail -1 $(FORMAL_BUILD)/$$n.out); echo "$$line"; \
	  case "$$line" in *"expected PROVEN"*) want=PROVEN ;; *"expected COUNTEREXAMPLE"*) want=COUNTEREXAMPLE ;; *) want=none ;; esac; \
	  if [ "$${line%% *}" = "$$want" ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "proofs: $$passed as expected, $$failed not"; test $$failed -eq 0

proof:
	@test -n "$(P)" || { echo "give P=NAME"; exit 2; }
	$(PYTHON) $(FORMAL_DIR)/prove.py $(P) --build $(FORMAL_BUILD) --timeout $(PROOF_TIMEOUT)

scopes:
	$(PYTHON) $(FORMAL_DIR)/make_scope.py spray $(FORMAL_DIR)/scope_spray.sv \
	  u_clocks u_resets u_ingress u_sprayer u_tx0 u_tx1 u_tx2 u_tx3
	$(PYTHON) $(FORMAL_DIR)/make_scope.py north $(FORMAL_DIR)/scope_north.sv \
	  u_clocks u_resets u_rx0 u_rx1 u_reorder0 u_reorder1 u_release
	$(PYTHON) $(FORMAL_DIR)/make_scope.py reorder3 $(FORMAL_DIR)/scope_reorder3.sv u_reorder3
	$(PYTHON) $(FORMAL_DIR)/make_scope.py south3 $(FORMAL_DIR)/scope_south3.sv \
	  u_clocks u_resets u_reorder3 u_release u_egress
	$(PYTHON) $(FORMAL_DIR)/make_scope.py south3rx $(FORMAL_DIR)/scope_south3rx.sv \
	  u_clocks u_resets u_rx3 u_reorder3 u_release u_egress

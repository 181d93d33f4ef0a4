# Experiments on a routed database in laypnr, in a session of OpenROAD-flow-scripts

EXPERIMENT_DIR = build/experiments
EXPERIMENT_THREADS ?= 2
EXPERIMENT_TIMEOUT ?= 3600

# The flow's own make runs the session, so that it has the route stage's variables. Its work
# folder is the experiment's, and the flow's results are only read.
EXPERIMENT_SESSION = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(abspath $(EXPERIMENT_DIR))/orfs FLOW_HOME=$(FLOW_HOME) \
	OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(EXPERIMENT_THREADS) DONT_USE_CELLS="$(DONT_USE)" run

# Slew of the test_mode distribution before and after the routed repair, with test_mode held
# and freed, on two kinds of weakened pair, one session each from the same database. The flow
# makes the default database first; one named on the command line is taken as it is.
TEST_MODE_DB ?= $(ORFS_RESULTS)/5_route.odb
TEST_MODE_SPEF ?= $(FINAL_SPEF)
TEST_MODE_FLOW = $(if $(filter $(FINAL_SPEF),$(TEST_MODE_SPEF)),final-views)
TEST_MODE_SESSIONS = buffers_held buffers_freed gates_held gates_freed

# Each session must end cleanly with its seven timer lines. The repair's own counts follow the
# project's lines.
define test_mode_session
	TEST_MODE_PAIR=$(word 1,$(subst _, ,$(1))) TEST_MODE_CASE=$(word 2,$(subst _, ,$(1))) \
	  TEST_MODE_DB=$(abspath $(TEST_MODE_DB)) TEST_MODE_SPEF=$(abspath $(TEST_MODE_SPEF)) \
	  timeout $(EXPERIMENT_TIMEOUT) $(EXPERIMENT_SESSION) RUN_SCRIPT=$(CURDIR)/runs/test_mode_slew.tcl \
	  RUN_LOG_NAME_STEM=test_mode_slew_$(1) > $(EXPERIMENT_DIR)/test_mode_slew_$(1).log 2>&1 \
	  || { grep -E '^(Error|\[ERROR)' $(EXPERIMENT_DIR)/test_mode_slew_$(1).log | head -n 5; \
	       echo "test-mode-slew: see $(EXPERIMENT_DIR)/test_mode_slew_$(1).log"; exit 1; }
	grep '^RESULT ' $(EXPERIMENT_DIR)/test_mode_slew_$(1).log
	grep -E 'RCX-091[01]|RSZ-003[4-9]|RSZ-9970' $(EXPERIMENT_DIR)/test_mode_slew_$(1).log
	[ $$(grep -c '^RESULT .* timer: ' $(EXPERIMENT_DIR)/test_mode_slew_$(1).log) = 7 ] \
	  || { echo "test-mode-slew: timer lines missing in $(EXPERIMENT_DIR)/test_mode_slew_$(1).log"; exit 1; }

endef

test-mode-slew: $(TEST_MODE_FLOW)
	mkdir -p $(EXPERIMENT_DIR)
	rm -f $(foreach session,$(TEST_MODE_SESSIONS),$(EXPERIMENT_DIR)/test_mode_slew_$(session).log)
	$(foreach session,$(TEST_MODE_SESSIONS),$(call test_mode_session,$(session)))

.PHONY: test-mode-slew

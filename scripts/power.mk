# ============================================================================
# power.mk
# Workload power, supply drop and SRAM enable checks
# ============================================================================

POWER_DIR          ?= build/power
POWER_CPUS         ?= 6-7
POWER_THREADS      ?= 2
POWER_LAYOUT_DIR   ?= $(or $(LAYOUT_DIR),build/layout)
POWER_MODELS       ?= $(KIT_MODELS)
POWER_CASES        := tests/cases/power

POWER_BENCH_DIR    := $(POWER_DIR)/bench

# Activity from a run of the routed netlists (gate), which dumps every net of
# each netlist module, or from the RTL run (rtl), whose registers and input
# ports alone are set and the timer carries their activity through the logic.
# A gate run fails when its dump covers less than POWER_MIN_ANNOTATED of the
# pins of a level.
POWER_ACTIVITY      ?= gate
POWER_MIN_ANNOTATED ?= 0.95
ifeq ($(filter gate rtl,$(POWER_ACTIVITY)),)
$(error power: POWER_ACTIVITY is $(POWER_ACTIVITY), not gate or rtl)
endif
POWER_GATE_BENCH_DIR := $(POWER_DIR)/gate_bench
POWER_SIM_DIR      := $(POWER_DIR)/$(if $(filter gate,$(POWER_ACTIVITY)),gate_sim,sim)
POWER_SIM_FILES     = $(if $(filter gate,$(POWER_ACTIVITY)),$(POWER_GATE_BENCH_DIR),$(POWER_BENCH_DIR))/files.f
POWER_SIM_RECIPE    = $(if $(filter gate,$(POWER_ACTIVITY)),simulate_gate_activity,simulate_activity)
POWER_RUNS         := workload partial idle
SRAM_RUNS          := $(POWER_RUNS) bist_reg
ENGINE_INSTANCES   := u_engine0 u_engine1 u_engine2 u_engine3
DUT_SCOPE          := tf_power_bench.u_bench.dut
POWER_GATE_SCOPES  := dut $(addprefix dut.,$(ENGINE_INSTANCES))

# Four whole windows in the steady part of each run. Full and partial load
# start two windows after the first window with hits, when hits fill one
# bank while the previous window is fitted. Idle starts at window 1, after
# the 16 cycles that every engine is clocked from reset, and ends before the
# first register access of the run.
POWER_WINDOW_workload := +power_from=2 +power_windows=4
POWER_WINDOW_partial  := +power_from=2 +power_windows=4
POWER_WINDOW_idle     := +power_origin=reset +power_from=1 +power_windows=4

POWER_LIMITS       ?= idle=0.15,partial=0.40
POWER_FULL_LOAD    := $(POWER_DIR)/full_load.txt

# The first corner extracts the parasitics and the others read them. The
# check and the drop split take the slow corner.
POWER_CORNERS      ?= slow typ
POWER_CHECK_CORNER ?= slow
POWER_TABLE        := $(POWER_DIR)/table.rst
POWER_MODULES      := $(POWER_DIR)/modules.tsv
POWER_LIBERTY      ?= $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

ENGINE_POWER_DB    ?= $(POWER_LAYOUT_DIR)/tf_engine/final.odb
ENGINE_POWER_V     ?= $(POWER_LAYOUT_DIR)/tf_engine/final.v
TOP_POWER_STAGE    ?= final
TOP_POWER_DB       ?= $(POWER_LAYOUT_DIR)/tf_top/$(TOP_POWER_STAGE).odb
TOP_POWER_V        ?= $(POWER_LAYOUT_DIR)/tf_top/$(TOP_POWER_STAGE).v
TOP_PARASITICS     ?= $(if $(filter final,$(TOP_POWER_STAGE)),extract,global_route)
TOP_CLOCK_TREE     ?= $(if $(filter final,$(TOP_POWER_STAGE)),1,0)
TOP_ENGINE_LEF     ?= $(POWER_LAYOUT_DIR)/tf_engine/tf_engine.lef

# Shares of the 2 % drop limit at 1.25 times full load
IR_DIR             := $(POWER_DIR)/ir
IR_ENGINE_DB       ?= $(POWER_LAYOUT_DIR)/tf_engine/final.odb
IR_TOP_DB          ?= $(POWER_LAYOUT_DIR)/tf_top/final.odb
IR_ENGINE_LIMIT    ?= 0.5
IR_TOP_LIMIT       ?= 1.1
IR_SCALE           ?= 1.25
IR_TOTAL_LIMIT     ?= 2.0
IR_SUPPLY_VOLTAGE  ?= 1.2

# The top goes first, because it writes where its straps feed each engine,
# and the engine is analysed with those feeds as its sources.
IR_LEVELS          ?= tf_top tf_engine
IR_FEED_DIR        := $(IR_DIR)/feeds

.PHONY: power power-bench power-gate-bench power-simulate power-activity power-engine power-top power-check power-table
.PHONY: ir-split sram-enable power-refusals sram-enable-tied

power: power-check

# ----------------------------------------------------------------------------
# Bench runs
# ----------------------------------------------------------------------------

power-bench:
	@python3 scripts/power_bench.py --out $(POWER_BENCH_DIR)

# The same bench on the routed netlists, which dumps the nets of the top and
# of each engine instance over the window
power-gate-bench:
	@python3 scripts/power_bench.py --out $(POWER_GATE_BENCH_DIR) --netlist $(TOP_POWER_V) --netlist $(ENGINE_POWER_V) \
	  $(foreach scope,$(POWER_GATE_SCOPES),--dump-scope $(scope))

# $(1) run, $(2) file list, $(3) run folder, $(4) plusargs, $(5) simulation
# recipe (simulate_activity if not given)
#
# The exit status is kept rather than acted on, so that the power and SRAM
# checks each judge the log for their own part.
define power_simulate
	@[ -n "$(strip $(POWER_MODELS))" ] || { echo "power: no kit models; KIT_MODELS comes from checks.mk"; exit 1; }
	@for model in $(POWER_MODELS); do [ -f $$model ] || { echo "power: no kit model $$model"; exit 1; }; done
	@rm -rf $(3)/run.log $(3)/activity.vcd $(3)/status
	@mkdir -p $(3)
	@start=$$(date +%s); \
	  taskset -c $(POWER_CPUS) $(call $(or $(5),simulate_activity),$(2),tf_power_bench,$(3)/run.log,$(POWER_MODELS),+test=$(1) $(4)); \
	  status=$$?; echo $$status > $(3)/status; \
	  echo "power: run $(1) exit $$status after $$(( $$(date +%s) - start )) s, $$(grep -hE '^BENCH (PASS|FAIL)' $(3)/run.log)"
endef

power-simulate: power-bench $(if $(filter gate,$(POWER_ACTIVITY)),power-gate-bench)
	$(foreach run,$(POWER_RUNS),$(call power_simulate,$(run),$(POWER_SIM_FILES),$(POWER_SIM_DIR)/$(run),+power_vcd=$(POWER_SIM_DIR)/$(run)/activity.vcd $(POWER_WINDOW_$(run)),$(POWER_SIM_RECIPE))$(newline))

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------

# A run without a passing bench or a full window gives no activity. A
# netlist dump is read by the router itself; here its scopes, window and
# clock edges are checked and written down.
power-activity: power-simulate
	@for run in $(POWER_RUNS); do \
	  log=$(POWER_SIM_DIR)/$$run/run.log; \
	  grep -q '^BENCH PASS$$' $$log || { echo "FAIL power: bench run $$run did not pass, see $$log"; exit 1; }; \
	  grep -h '^POWER_WINDOW' $$log | sed "s/^POWER_WINDOW/power: $$run window:/"; \
	  grep -q '^POWER_WINDOW' $$log || { echo "FAIL power: run $$run ended before its window"; exit 1; }; \
	done
	@mkdir -p $(POWER_DIR)/tf_engine $(POWER_DIR)/tf_top
	@echo "power: activity from the $(POWER_ACTIVITY) runs in $(POWER_SIM_DIR)"
	@$(if $(filter gate,$(POWER_ACTIVITY)),$(power_gate_activity),$(power_rtl_activity))

define power_gate_activity
for run in $(POWER_RUNS); do \
	  ls -l $(POWER_SIM_DIR)/$$run/activity.vcd | awk '{printf "power: %s dump %.1f MB\n", $$NF, $$5 / 1e6}'; \
	  taskset -c $(POWER_CPUS) python3 scripts/power_activity.py --gate-log $(POWER_SIM_DIR)/$$run/run.log --vcd $(POWER_SIM_DIR)/$$run/activity.vcd \
	    --clock clk_main $(foreach instance,$(ENGINE_INSTANCES),--scope $(DUT_SCOPE).$(instance)=$(POWER_DIR)/tf_engine/$$run.$(instance).tcl) \
	    || exit 1; \
	  taskset -c $(POWER_CPUS) python3 scripts/power_activity.py --gate-log $(POWER_SIM_DIR)/$$run/run.log --vcd $(POWER_SIM_DIR)/$$run/activity.vcd \
	    --clock clk_main --scope $(DUT_SCOPE)=$(POWER_DIR)/tf_top/$$run.dut.tcl \
	    || exit 1; \
	done
endef

define power_rtl_activity
for run in $(POWER_RUNS); do \
	  taskset -c $(POWER_CPUS) python3 scripts/power_activity.py --vcd $(POWER_SIM_DIR)/$$run/activity.vcd \
	    --netlist $(ENGINE_POWER_V) --module tf_engine --clock clk_main \
	    $(foreach instance,$(ENGINE_INSTANCES),--scope $(DUT_SCOPE).$(instance)=$(POWER_DIR)/tf_engine/$$run.$(instance).tcl) \
	    || exit 1; \
	  taskset -c $(POWER_CPUS) python3 scripts/power_activity.py --vcd $(POWER_SIM_DIR)/$$run/activity.vcd \
	    --netlist $(TOP_POWER_V) --module tf_top --clock clk_main --clock clk_cfg --clock clk_test \
	    --scope $(DUT_SCOPE)=$(POWER_DIR)/tf_top/$$run.dut.tcl \
	    || exit 1; \
	done
endef

# ----------------------------------------------------------------------------
# Power of each level
# ----------------------------------------------------------------------------

# $(1) level, $(2) database, $(3) constraints, $(4) parasitics, $(5) instances,
# $(6) gated clock, $(7) 1 if the clock tree is built, $(8) corner
#
# The router does not stop on a script error without a terminal, so the
# level passes only if it wrote its marker and no error.
define power_level
	@[ -s $(2) ] || { echo "FAIL power: no layout $(2)"; exit 1; }
	@rm -f $(POWER_DIR)/$(1)/$(8)/$(1).done $(POWER_DIR)/$(1)/$(8)/*.json $(POWER_DIR)/$(1)/$(8)/*.instances.tsv
	@mkdir -p $(POWER_DIR)/$(1)/$(8)
	@echo "power: $(1) at the $(8) corner from $(2)"
	@start=$$(date +%s); \
	  THREADS=$(POWER_THREADS) LAYOUT_DIR=$(POWER_LAYOUT_DIR) SDC_FILE=$(3) ENGINE_LEF=$(TOP_ENGINE_LEF) \
	  POWER_LEVEL=$(1) POWER_DB=$(2) POWER_DIR=$(POWER_DIR)/$(1) POWER_OUT=$(POWER_DIR)/$(1)/$(8) \
	  POWER_CORNER=$(8) POWER_RUNS="$(POWER_RUNS)" POWER_INSTANCES="$(5)" POWER_PARASITICS=$(4) \
	  POWER_GATED_CLOCK=$(6) POWER_CLOCK_TREE=$(7) POWER_MIN_ANNOTATED=$(POWER_MIN_ANNOTATED) \
	  taskset -c $(POWER_CPUS) $(PNR) scripts/power_report.tcl < /dev/null > $(POWER_DIR)/$(1)/$(8)/report.log 2>&1; \
	  if [ ! -s $(POWER_DIR)/$(1)/$(8)/$(1).done ] || grep -q '^Error' $(POWER_DIR)/$(1)/$(8)/report.log; then \
	    tail -n 20 $(POWER_DIR)/$(1)/$(8)/report.log; echo "FAIL power: $(1) report at the $(8) corner did not finish"; exit 1; \
	  fi; \
	  echo "power: $(1) at the $(8) corner reported in $$(( $$(date +%s) - start )) s"
endef

# Parasitics of a level at one corner, given those asked for at the first
power_parasitics = $(if $(filter $(firstword $(POWER_CORNERS)),$(3)),$(2),$(if $(filter extract,$(2)),$(POWER_DIR)/$(1)/$(1).spef,$(2)))

power-engine: power-activity
	$(foreach corner,$(POWER_CORNERS),$(call power_level,tf_engine,$(ENGINE_POWER_DB),constraints/tf_engine_func.sdc,$(call power_parasitics,tf_engine,extract,$(corner)),$(ENGINE_INSTANCES),clk_main,1,$(corner))$(newline))

power-top: power-activity
	$(foreach corner,$(POWER_CORNERS),$(call power_level,tf_top,$(TOP_POWER_DB),constraints/tf_top_func.sdc,$(call power_parasitics,tf_top,$(TOP_PARASITICS),$(corner)),dut,,$(TOP_CLOCK_TREE),$(corner))$(newline))

power-check: power-engine power-top
	@[ -n "$(filter $(POWER_CHECK_CORNER),$(POWER_CORNERS))" ] || { echo "FAIL power: corner $(POWER_CHECK_CORNER) is not among $(POWER_CORNERS)"; exit 1; }
	python3 scripts/power_check.py power --engine-dir $(POWER_DIR)/tf_engine/$(POWER_CHECK_CORNER) --top-dir $(POWER_DIR)/tf_top/$(POWER_CHECK_CORNER) \
	  --runs $(POWER_RUNS) --instances $(ENGINE_INSTANCES) --limit $(POWER_LIMITS) --full-load-out $(POWER_FULL_LOAD)

# ----------------------------------------------------------------------------
# Power tables
# ----------------------------------------------------------------------------

power-table: power-check
	python3 scripts/power_table.py --engine-dir $(POWER_DIR)/tf_engine --top-dir $(POWER_DIR)/tf_top \
	  --corners $(POWER_CORNERS) --runs $(POWER_RUNS) --instances $(ENGINE_INSTANCES) --limit $(POWER_LIMITS) \
	  --engine-netlist $(ENGINE_POWER_V) --top-netlist $(TOP_POWER_V) --liberty $(POWER_LIBERTY) \
	  --out $(POWER_TABLE) --modules-out $(POWER_MODULES)

# ----------------------------------------------------------------------------
# Static drop at measured full load
# ----------------------------------------------------------------------------

# $(1) level, $(2) database, $(3) constraints, $(4) share of the limit,
# $(5) full-load activity, $(6) gated clock
#
# A level whose routed database is missing leaves no summary, and the check
# fails on it. The engine's feeds go with the top's run, so an engine run
# after a failed top run finds none and leaves no summary either.
define ir_level
	@rm -f $(IR_DIR)/$(1).summary
	@mkdir -p $(IR_DIR) $(IR_FEED_DIR)
	@$(if $(filter tf_top,$(1)),rm -f $(IR_FEED_DIR)/*.vsrc,true)
	@if [ ! -s $(2) ]; then \
	  echo "ir: $(1) not analysed, no routed layout $(2)"; \
	else \
	  start=$$(date +%s); \
	  THREADS=$(POWER_THREADS) LAYOUT_DIR=$(POWER_LAYOUT_DIR) SDC_FILE=$(3) ENGINE_LEF=$(TOP_ENGINE_LEF) \
	  IR_LEVEL=$(1) IR_DB=$(2) IR_OUT=$(IR_DIR)/$(1) IR_POWER_FILE=$(POWER_FULL_LOAD) IR_LIMIT_PCT=$(4) \
	  IR_ACTIVITY=$(5) IR_GATED_CLOCK=$(6) IR_FEED_DIR=$(IR_FEED_DIR) IR_SUPPLY_VOLTAGE=$(IR_SUPPLY_VOLTAGE) \
	  IR_MIN_ANNOTATED=$(POWER_MIN_ANNOTATED) \
	  taskset -c $(POWER_CPUS) $(PNR) scripts/power_ir_split.tcl < /dev/null > $(IR_DIR)/$(1).log 2>&1; \
	  grep -h -E 'activity( .*)? gives|dump gives|^power: .* (draws|drops)|^Error' $(IR_DIR)/$(1).log; \
	  echo "ir: $(1) analysed in $$(( $$(date +%s) - start )) s"; \
	fi
endef

IR_DB_tf_engine    = $(IR_ENGINE_DB)
IR_DB_tf_top       = $(IR_TOP_DB)
IR_SDC_tf_engine   = constraints/tf_engine_func.sdc
IR_SDC_tf_top      = constraints/tf_top_func.sdc
IR_LIMIT_tf_engine = $(IR_ENGINE_LIMIT)
IR_LIMIT_tf_top    = $(IR_TOP_LIMIT)
IR_ACTIVITY_tf_engine = $(POWER_DIR)/tf_engine/workload.$$(sed -n 's/^tf_engine_instance //p' $(POWER_FULL_LOAD)).tcl
IR_ACTIVITY_tf_top    = $(POWER_DIR)/tf_top/workload.dut.tcl
IR_CLOCK_tf_engine    = clk_main
IR_CLOCK_tf_top       =

ir-split:
	@[ -s $(POWER_FULL_LOAD) ] || { echo "FAIL drop: no measured full load in $(POWER_FULL_LOAD); run make power"; exit 1; }
	$(foreach level,$(IR_LEVELS),$(call ir_level,$(level),$(IR_DB_$(level)),$(IR_SDC_$(level)),$(IR_LIMIT_$(level)),$(IR_ACTIVITY_$(level)),$(IR_CLOCK_$(level)))$(newline))
	python3 scripts/power_check.py ir $(foreach level,$(IR_LEVELS),--level $(level):$(IR_DIR)/$(level).summary:$(IR_LIMIT_$(level))) \
	  --scale $(IR_SCALE) --total-limit $(IR_TOTAL_LIMIT)

# ----------------------------------------------------------------------------
# SRAM enables
# ----------------------------------------------------------------------------

SRAM_DIR := $(POWER_DIR)/sram

sram-enable: power-bench
	$(foreach run,$(SRAM_RUNS),$(call power_simulate,$(run),$(POWER_BENCH_DIR)/files.f,$(SRAM_DIR)/$(run),)$(newline))
	python3 scripts/power_check.py sram $(foreach run,$(SRAM_RUNS),$(SRAM_DIR)/$(run)/run.log)

# ----------------------------------------------------------------------------
# Refusal of bad inputs
# ----------------------------------------------------------------------------

POWER_BAD_DIR := $(POWER_DIR)/bad

power-refusals:
	@rm -rf $(POWER_BAD_DIR)
	@mkdir -p $(POWER_BAD_DIR)/unparsed $(POWER_BAD_DIR)/missing
	@cp -r $(POWER_CASES)/loads_high/. $(POWER_BAD_DIR)/unparsed/
	@echo '{"Sequential": {"total": ' > $(POWER_BAD_DIR)/unparsed/tf_engine/idle.u_engine0.json
	@cp -r $(POWER_CASES)/loads_high/. $(POWER_BAD_DIR)/missing/
	@rm $(POWER_BAD_DIR)/missing/tf_top/partial.dut.json
	$(call expect_refusal,idle load above its share,$(call power_case,$(POWER_CASES)/loads_high),^FAIL power: idle standard cells at 20.0 %)
	$(call expect_refusal,partial load above its share,$(call power_case,$(POWER_CASES)/loads_high),^FAIL power: partial standard cells at 45.0 %)
	$(call expect_refusal,power report unreadable,$(call power_case,$(POWER_BAD_DIR)/unparsed),^FAIL power: cannot read power report)
	$(call expect_refusal,power report missing,$(call power_case,$(POWER_BAD_DIR)/missing),^FAIL power: no power report)
	$(call expect_refusal,registers not found in the dump,python3 scripts/power_activity.py --vcd $(POWER_CASES)/unmatched.vcd --netlist $(POWER_CASES)/unmatched.v --module tf_engine --scope tb.dut=$(POWER_BAD_DIR)/unmatched.tcl,^FAIL activity tb.dut: 50.0 % of registers matched)
	$(call expect_refusal,netlist dump empty,$(call gate_case,empty,dut),no dump .*empty.vcd)
	$(call expect_refusal,netlist dump not closed at the window's end,$(call gate_case,open,dut),has no .dumpoff)
	$(call expect_refusal,scope missing from the netlist dump,$(call gate_case,closed,missing),^FAIL activity tf_power_bench.u_bench.missing: 0 signals)
	$(call expect_refusal,netlist dump covering few pins,$(coverage_case),gives 4 of [0-9]+ pins .* below 95 %)
	$(call expect_refusal,engine drop above its share,python3 scripts/power_check.py ir --level tf_engine:$(POWER_CASES)/drop_high.summary:$(IR_ENGINE_LIMIT),^FAIL drop: tf_engine worst 0.720 %)
	$(call expect_refusal,top drop above its share,python3 scripts/power_check.py ir --level tf_top:$(POWER_CASES)/top_drop_high.summary:$(IR_TOP_LIMIT) --level tf_engine:$(POWER_CASES)/drop_low.summary:$(IR_ENGINE_LIMIT),^FAIL drop: tf_top worst 1.200 %)
	$(call expect_refusal,top grid not analysed,python3 scripts/power_check.py ir --level tf_engine:$(POWER_CASES)/drop_low.summary:$(IR_ENGINE_LIMIT) --level tf_top:$(POWER_BAD_DIR)/missing.summary:$(IR_TOP_LIMIT),^FAIL drop: tf_top: no drop summary)
	$(call expect_refusal,SRAM log with a macro missing,python3 scripts/power_check.py sram $(POWER_CASES)/sram_missing/run.log,^FAIL sram enable: sram_missing: 27 of 28 macros)
	$(call expect_refusal,SRAM enable tied high,$(MAKE) --no-print-directory -f scripts/checks.mk -f scripts/power.mk sram-enable-tied,^FAIL sram enable: idle: .* port A enabled without an access)

gate_case = python3 scripts/power_activity.py --gate-log $(POWER_CASES)/gate/run.log --vcd $(POWER_CASES)/gate/$(1).vcd \
  --clock clk_main --scope tf_power_bench.u_bench.$(2)=$(POWER_BAD_DIR)/gate_$(1).tcl
# A dump that names two of the engine's nets, read by a whole power run of
# the engine at one corner with the parasitics of the last power run
coverage_case = { [ -s $(POWER_DIR)/tf_engine/tf_engine.spef ] || { echo "power: no engine parasitics, make power first"; exit 2; }; \
  mkdir -p $(POWER_BAD_DIR)/coverage; \
  THREADS=$(POWER_THREADS) LAYOUT_DIR=$(POWER_LAYOUT_DIR) SDC_FILE=constraints/tf_engine_func.sdc ENGINE_LEF=$(TOP_ENGINE_LEF) \
  POWER_LEVEL=tf_engine POWER_DB=$(ENGINE_POWER_DB) POWER_DIR=$(POWER_CASES)/gate POWER_OUT=$(POWER_BAD_DIR)/coverage \
  POWER_CORNER=typ POWER_RUNS=workload POWER_INSTANCES=u_engine0 POWER_PARASITICS=$(POWER_DIR)/tf_engine/tf_engine.spef \
  POWER_GATED_CLOCK=clk_main POWER_CLOCK_TREE=1 POWER_MIN_ANNOTATED=$(POWER_MIN_ANNOTATED) \
  taskset -c $(POWER_CPUS) $(PNR) scripts/power_report.tcl < /dev/null > $(POWER_BAD_DIR)/coverage/report.log 2>&1; \
  grep '^Error' $(POWER_BAD_DIR)/coverage/report.log; ! grep -q '^Error' $(POWER_BAD_DIR)/coverage/report.log; }
power_case = python3 scripts/power_check.py power --engine-dir $(1)/tf_engine --top-dir $(1)/tf_top \
  --runs $(POWER_RUNS) --instances u_engine0 --limit $(POWER_LIMITS)

# The single-port wrapper with its memory enable tied high, compiled in place
# of the real one, must fail the monitor while the bench itself passes.
sram-enable-tied:
	@mkdir -p $(POWER_BAD_DIR)/tied
	@sed 's/^\(    \.A_MEN *\)(req)/\1(1'"'"'b1)/' rtl/tf_sram_sp.sv > $(POWER_BAD_DIR)/tied/tf_sram_sp.sv
	@grep -q "A_MEN *(1'b1)" $(POWER_BAD_DIR)/tied/tf_sram_sp.sv || { echo "power: the enable of the copy was not tied"; exit 1; }
	@python3 scripts/power_bench.py --out $(POWER_BAD_DIR)/tied --replace rtl/tf_sram_sp.sv=$(POWER_BAD_DIR)/tied/tf_sram_sp.sv
	$(call power_simulate,idle,$(POWER_BAD_DIR)/tied/files.f,$(POWER_BAD_DIR)/tied/idle,)
	@python3 scripts/power_check.py sram $(POWER_BAD_DIR)/tied/idle/run.log

# ----------------------------------------------------------------------------
# Simulator recipe
# ----------------------------------------------------------------------------

define newline


endef

ifndef SIM
include tools/tools.mk
endif

# Equivalence of one module alone: its own synthesis against its RTL

MODULE_EQUIV_BUDGET_S := 1800

# Synthesis, reference, job and proof of module $(1) under constraints $(2), with clock $(3) and reset $(4)
# (PORT=VALUE), in run folder $(5). A netlist $(6) replaces the synthesized one, to try the check on a changed
# copy. As in check_equivalence, eqcheck runs in the resolved folder with its inputs one folder below, and only
# its exit 0 passes. eqcheck keeps to budget_wall_s by itself, and the time-out 300 s later only stops a run
# that hangs past it.
define module_equivalence
	@rm -rf $(5)
	@mkdir -p $(5)/synth $(5)/in
	@DESIGN=$(1) RTL_FILES="$(RTL_FILES)" MODULE_SDC=$(2) STAGES=$(5)/synth/stages REPORTS=$(5)/synth \
	  NETLIST=$(5)/synth/$(1).v $(pin) $(SYNTH) tools/synth_module.tcl > $(5)/synth/synth.log 2>&1 \
	  || { echo "$(1) equivalence: synthesis failed, see $(5)/synth/synth.log"; exit 1; }
	@cp $(or $(6),$(5)/synth/$(1).v) $(5)/in/netlist.v
	@cp -r $(5)/synth/stages $(5)/in/stages
	@DESIGN=$(1) RTL_FILES="$(RTL_FILES)" EQUIV_RUN=$(5) EQUIV_CLOCKS="$(3)" EQUIV_RESETS="$(4)" \
	  EQUIV_BUDGET_S=$(MODULE_EQUIV_BUDGET_S) $(pin) $(SYNTH) tools/equiv_module.tcl > $(5)/reference.log 2>&1 \
	  || { echo "$(1) equivalence: no reference or job, see $(5)/reference.log"; exit 1; }
	@cd "$$(realpath $(5))" || exit 1; \
	  start=$$(date +%s); \
	  timeout $$(( $(MODULE_EQUIV_BUDGET_S) + 300 )) $(pin) $(call prove,job.yaml) > eqcheck.out 2>&1; \
	  status=$$?; seconds=$$(( $$(date +%s) - start )); \
	  grep -h 'Verdict' eqcheck.out || tail -n 20 eqcheck.out; \
	  test $$status -eq 0 || { echo "$(1) equivalence: eqcheck exit $$status after $$seconds s, see $(5)/equiv.log"; \
	    exit 1; }; \
	  echo "$(1) equivalence: proved in $$seconds s"
	@grep -h 'Verdict' $(5)/eqcheck.out > $(5)/verdict.txt
endef

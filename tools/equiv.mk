# Equivalence of a level's last netlist with its RTL

EQUIV_FILES := tools/equiv.mk tools/equiv.tcl tools/equiv_job.yaml
EQUIV_BUDGET_S := 1800

# Functional mode holds the scan shift off, as in the sign-off's [[inserted]] entry.
EQUIV_CONSTANTS := scan_en: 0

# Every clock and reset of the level, as its design file lists them, each reset as PORT=VALUE in reset
DESIGN_FILE = $(if $(wildcard designs/$(LEVEL).json),designs/$(LEVEL).json,design.json)
EQUIV_CLOCKS = $(shell python3 -c 'import json, sys; \
  print(*[clock["port"] for clock in json.load(open(sys.argv[1]))["clocks"]])' $(DESIGN_FILE))
EQUIV_RESETS = $(shell python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
  print(*[reset["port"] + "=" + str(int(reset["active"] == "high")) \
          for reset in [design["reset"]] + (design["more_resets"] or [])])' $(DESIGN_FILE))

# The reference, the job and the proof, in $(1), for the netlist $(2)
# eqcheck refuses a path through a symbolic link and inputs in its own folder, so it runs in the resolved
# folder with every input one folder below. Only its exit 0 passes; 1 is a difference, and 2 to 5 (no answer,
# a refused input, a tool that could not run) fail as well.
define check_equivalence
	rm -rf $(1)
	mkdir -p $(1)/in
	cp $(2) $(1)/in/netlist.v
	cp -r $(BUILD)/synth/stages $(1)/in/stages
	DESIGN=$(LEVEL) RTL_FILES="$(RTL_FILES)" EQUIV_RUN=$(1) EQUIV_CLOCKS="$(EQUIV_CLOCKS)" \
	  EQUIV_RESETS="$(EQUIV_RESETS)" EQUIV_CONSTANTS="$(EQUIV_CONSTANTS)" EQUIV_BUDGET_S=$(EQUIV_BUDGET_S) \
	  $(pin) $(SYNTH) tools/equiv.tcl > $(1)/reference.log 2>&1
	cd "$$(realpath $(1))" && $(pin) $(call prove,job.yaml) > eqcheck.out 2>&1; \
	  status=$$?; grep -h 'Verdict' eqcheck.out || tail -n 20 eqcheck.out; \
	  test $$status -eq 0 || { echo "equivalence: eqcheck exit $$status, see $(1)/equiv.log"; exit 1; }
	grep -h 'Verdict' $(1)/eqcheck.out > $(1)/verdict.txt
endef

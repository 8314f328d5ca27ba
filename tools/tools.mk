# synthesis: gatesyn, run on tools/synth.tcl with its settings in the environment
SYNTH_VERSION = $(shell gatesyn --version 2>&1 | head -1)

# $(call synthesize,log)
synthesize = gatesyn tools/synth.tcl > $(1) 2>&1 || { tail -30 $(1); exit 1; }

# layout: laypnr, which takes OpenROAD's commands and Tcl
PNR_VERSION = $(shell laypnr -version 2>&1 | head -1)

# $(call place_and_route,script,log); hold repair pads only the ends that
# miss their margin (the router's own option, which the scripts take from
# REPAIR_HOLD_OPTIONS)
place_and_route = REPAIR_HOLD_OPTIONS=-hold_missed_only laypnr -exit -no_splash -threads $(THREADS) -log $(2) $(1) \
    > /dev/null 2>&1 || { tail -30 $(2); exit 1; }

# equivalence: eqcheck proves a netlist of the flow against gatesyn's
# reference of the RTL; scan is held off, the scan outputs, tied low in the
# RTL, are taken off both sides, and the reset is held for its minimum
# length; where the reference has x, an x may take any value
EQCHECK_VERSION = $(shell eqcheck --version 2>&1 | head -1)
EQCHECK_WALL_S ?= 3600
EQCHECK_RESET_CYCLES := 8
EQCHECK_BOXES_plh_top = plh_lane

# $(call prove_job,design,rtl files,liberty,netlist,stages folder,work folder)
define prove_job
	rm -rf $(6) && mkdir -p $(6)/in
	gatesyn ref --top $(1) $(foreach lib,$(3),--lib $(lib)) $(foreach box,$(EQCHECK_BOXES_$(1)),--blackbox $(box)) \
	    --remove-port scan_out --findings $(6)/in/findings.txt -o $(6)/in/ref.v $(2) > $(6)/ref.log 2>&1
	perl -0pe 's{(module\s+\w+\s*\()(.*?)(\);)}{$$1.join(",", grep { !/^\s*scan_out\s*$$/ } split(/,/, $$2)).$$3}se; s{\boutput(\s+\[\d+:\d+\])?\s+scan_out;}{wire$$1 scan_out;}' \
	    $(4) > $(6)/in/net.v
	cp -r $(5) $(6)/in/stages
	golden_x=$$(grep -qE '^(x|undriven|full_case|parallel_case) ' $(6)/in/findings.txt && echo dont_care || echo free); \
	sed -e 's|@TOP@|$(1)|g' -e "s|@LIBERTY@|$(foreach lib,$(3),'$(lib)',)|" -e 's|,\]|]|' -e "s|@GOLDEN_X@|$$golden_x|" \
	    -e 's|@RESET_CYCLES@|$(EQCHECK_RESET_CYCLES)|' -e 's|@WALL@|$(EQCHECK_WALL_S)|' -e 's|@THREADS@|$(THREADS)|' \
	    tools/eqcheck.yaml.in > $(6)/job.yaml
endef

# $(call prove,design,rtl files,liberty,netlist,stages folder,work folder)
define prove
	$(call prove_job,$(1),$(2),$(3),$(4),$(5),$(6))
	cd $(6) && eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -5 eqcheck.log; exit $$status
endef

# simulation: poppy in four states from X, with the kit's cell models run
# without their specify blocks; the testbench's $error gives exit 1
# $(call simulate,tops,sources,include folders,defines,log)
simulate = poppy sim -nospecify --threads $(THREADS) $(foreach top,$(1),--top $(top)) $(foreach folder,$(3),-I$(folder)) \
    $(foreach name,$(4),-D$(name)) $(2) > $(5) 2>&1 || { tail -30 $(5); exit 1; }

# logic difference: the same job on a netlist that is not expected to pass,
# with every differing point reported, listed by tools/difference.py from
# the report (exit 1 from eqcheck is the expected verdict here)
EQCHECK_DIFFERENCES := 1000

# $(call difference,design,rtl files,liberty,netlist,stages folder,work folder,list)
define difference
	$(call prove_job,$(1),$(2),$(3),$(4),$(5),$(6))
	echo 'max_reported_differences: $(EQCHECK_DIFFERENCES)' >> $(6)/job.yaml
	cd $(6) && eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -2 eqcheck.log; \
	    test $$status -eq 1 || { echo "eqcheck exited $$status, not 1 (a difference)"; exit 1; }
	python3 tools/difference.py $(6)/report.json --out $(7)
endef

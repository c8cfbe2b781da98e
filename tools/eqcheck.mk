# eqcheck proves the placed netlist equal to the RTL. Included by tools.mk; the design, kit and layout
# variables come from flow/flow.mk and are read when the recipes run.

EQCHECK_DIR ?= $(abspath $(TOOLS_DIR)/../build/eqcheck$(BLOCK_SUFFIX))
EQCHECK_WALL ?= 900
EQCHECK_SCAN_OUT = dft_scan_out

eqcheck_comma := ,
# prerequisites that flow/flow.mk sets, since it is read after this file, are written $$(NAME)
.SECONDEXPANSION:
eqcheck_space := $(subst ,, )

# job file $(1).yaml for the candidate $(2), a path below the working folder
eqcheck_job = sed -e 's|@TOP@|$(DESIGN_TOP)|g' -e 's|@CANDIDATE@|$(2)|' \
  -e 's|@LIBRARIES@|$(subst $(eqcheck_space),$(eqcheck_comma)$(eqcheck_space),$(strip $(KIT_SLOW_LIBS)))|' \
  -e 's|@THREADS@|$(THREADS)|' -e 's|@WALL@|$(EQCHECK_WALL)|' -e 's|@NAME@|$(1)|g' \
  $(TOOLS_DIR)/eqcheck_job.yaml.in > $(EQCHECK_DIR)/$(1).yaml

# eqcheck refuses a path through a link, so it runs in the resolved folder; $(1) is the job's name.
# The exit code of eqcheck is left in $(EQCHECK_DIR)/$(1).status.
define eqcheck_run
	@cd $$(realpath $(EQCHECK_DIR)) || exit 1; rm -f $(1).status $(1).out $(1).json $(1).log; start=$$(date +%s); \
	  eqcheck --config $(1).yaml > $(1).out 2>&1; status=$$?; echo $$status > $(1).status; \
	  grep -o "Verdict: .*" $(1).out || tail -20 $(1).out; \
	  echo "eqcheck $(1): exit $$status after $$(( $$(date +%s) - start )) s, report in $(EQCHECK_DIR)/$(1).json"
endef

.PHONY: eqcheck-inputs equiv-place equiv-place-case

# reference from the RTL without the scan outputs, and the placed netlist with and without them. A source
# edited since synthesis would read as a difference, so the sources must still be those of the synthesis stamp.
eqcheck-inputs: place
	@rm -rf $(EQCHECK_DIR)/in && mkdir -p $(EQCHECK_DIR)/in
	@printf '%s\n' $(DEFINE_LINES) $(DESIGN_FILES) $(addprefix +incdir+,$(DESIGN_INCLUDES)) > $(EQCHECK_DIR)/sources.f
	@gatesyn ref --top $(DESIGN_TOP) $(addprefix --lib ,$(KIT_SLOW_LIBS)) --remove-port $(EQCHECK_SCAN_OUT) \
	  --findings $(EQCHECK_DIR)/ref_findings.txt -o $(EQCHECK_DIR)/in/$(DESIGN_TOP)_ref.v -f $(EQCHECK_DIR)/sources.f \
	  > $(EQCHECK_DIR)/ref.log 2>&1 || { tail -20 $(EQCHECK_DIR)/ref.log; exit 1; }
	@test -f $(STAMPS)/synth.sha
	@if sha256sum $(DESIGN_FILES) | grep -vxFf $(STAMPS)/synth.sha; then \
	  echo "these sources changed after synthesis, so the placed design is not theirs"; exit 1; fi
	@NETLIST_DB=$(PLACE_DB) NETLIST_FULL=$(EQCHECK_DIR)/in/$(DESIGN_TOP)_placed.v \
	  NETLIST_COMPARED=$(EQCHECK_DIR)/in/$(DESIGN_TOP)_compared.v SCAN_OUT_PORT=$(EQCHECK_SCAN_OUT) \
	  $(call layout_run,$(LAYOUT_DIR)/placed_netlist.tcl) > $(EQCHECK_DIR)/netlist.log 2>&1 \
	  || { tail -20 $(EQCHECK_DIR)/netlist.log; exit 1; }

# placed netlist against the RTL: only exit 0 passes
equiv-place: eqcheck-inputs
	@$(call eqcheck_job,place,in/$(DESIGN_TOP)_compared.v)
	$(call eqcheck_run,place)
	@test "$$(cat $(EQCHECK_DIR)/place.status)" = 0 || { echo "placed netlist not proved equal to the RTL"; exit 1; }

# one gate changed in the placed netlist: only exit 1, a difference found, passes
equiv-place-case: eqcheck-inputs
	@$(PYTHON) $(PROJECT_DIR)/tests/cases/changed_gate.py $(EQCHECK_DIR)/in/$(DESIGN_TOP)_compared.v \
	  $(EQCHECK_DIR)/in/$(DESIGN_TOP)_changed_gate.v
	@$(call eqcheck_job,case,in/$(DESIGN_TOP)_changed_gate.v)
	$(call eqcheck_run,case)
	@if [ "$$(cat $(EQCHECK_DIR)/case.status)" = 1 ]; then echo "eqcheck finds the changed gate, as it must"; \
	  else echo "eqcheck did not report the changed gate as a difference"; exit 1; fi

# Mutants of sign-off's draw that survive the bench and are equivalent to the RTL from reset, each proved so:
# the mutant's copy of one source is synthesized with the release's script and compared with the RTL, and only
# exit 0, equal, passes. Each case changes one gate of the mutant's netlist, and only exit 1 passes.
# Mutant 12, the schedulers' take_forward without its read_stage[1][0] term: the buffer reports a hit of slice 0
# only two cycles after the read, when that term is already set. A mutant that sticks the hit term at 1 instead
# ended without an answer after 852 s.
MUTANT_12_SOURCE = slot_sched.sv
MUTANT_12_TERM = assign take_forward = read_stage[1][0] & buf_rd0_hit & ~busy_recent;
MUTANT_12_NEW = assign take_forward = 1'b1 & buf_rd0_hit & ~busy_recent;
# Mutant 27, the forwarding buffer's slice-0 tag bit not cleared by the self-test: the test also clears the
# staged write and the watch, and every later write of the staging register loads the tag first.
MUTANT_27_SOURCE = fwd_buffer.sv
MUTANT_27_TERM = end else if (stage_write[0] || bist_busy) begin
MUTANT_27_NEW = end else if (stage_write[0] || 1'b0) begin

# $(call mutant_equiv,N): the targets mutantN-inputs, mutantN-equiv and mutantN-equiv-case
define mutant_equiv
.PHONY: mutant$(1)-inputs mutant$(1)-equiv mutant$(1)-equiv-case
mutant$(1)-inputs mutant$(1)-equiv mutant$(1)-equiv-case: EQCHECK_DIR = $$(PROJECT_DIR)/build/eqcheck_mutant$(1)
mutant$(1)-inputs mutant$(1)-equiv mutant$(1)-equiv-case: MUTANT_SOURCE = $$(filter %/$$(MUTANT_$(1)_SOURCE),$$(DESIGN_FILES))

mutant$(1)-inputs: $$$$(CELL_LIST_FILES)
	@test -n "$$(MUTANT_SOURCE)" || { echo "no $$(MUTANT_$(1)_SOURCE) among the design files"; exit 1; }
	@rm -rf $$(EQCHECK_DIR)/in $$(EQCHECK_DIR)/mutant && mkdir -p $$(EQCHECK_DIR)/in $$(EQCHECK_DIR)/mutant
	@$$(PYTHON) $$(PROJECT_DIR)/tests/cases/mutant_copy.py $$(MUTANT_SOURCE) $$(EQCHECK_DIR)/mutant/$$(MUTANT_$(1)_SOURCE) \
	  '$$(MUTANT_$(1)_TERM)' "$$(MUTANT_$(1)_NEW)"
	@printf '%s\n' $$(DEFINE_LINES) $$(DESIGN_FILES) $$(addprefix +incdir+,$$(DESIGN_INCLUDES)) > $$(EQCHECK_DIR)/sources.f
	@sed 's|^$$(MUTANT_SOURCE)$$$$|$$(EQCHECK_DIR)/mutant/$$(MUTANT_$(1)_SOURCE)|' $$(EQCHECK_DIR)/sources.f > $$(EQCHECK_DIR)/mutant/sources.f
	@! cmp -s $$(EQCHECK_DIR)/sources.f $$(EQCHECK_DIR)/mutant/sources.f || { echo "the mutant's copy is not among its sources"; exit 1; }
	@gatesyn ref --top $$(DESIGN_TOP) $$(addprefix --lib ,$$(KIT_SLOW_LIBS)) --findings $$(EQCHECK_DIR)/ref_findings.txt \
	  -o $$(EQCHECK_DIR)/in/$$(DESIGN_TOP)_ref.v -f $$(EQCHECK_DIR)/sources.f > $$(EQCHECK_DIR)/ref.log 2>&1 \
	  || { tail -20 $$(EQCHECK_DIR)/ref.log; exit 1; }
	@$$(call synthesis_run,$$(EQCHECK_DIR)/mutant/sources.f,$$(FLOW_SDC),$$(CELL_LISTS),$$(EQCHECK_DIR)/mutant) \
	  || { tail -20 $$(EQCHECK_DIR)/mutant/synth.log; exit 1; }
	@cp $$(EQCHECK_DIR)/mutant/$$(DESIGN_TOP).v $$(EQCHECK_DIR)/in/$$(DESIGN_TOP)_mutant.v

mutant$(1)-equiv: mutant$(1)-inputs
	@$$(call eqcheck_job,mutant$(1),in/$$(DESIGN_TOP)_mutant.v)
	$$(call eqcheck_run,mutant$(1))
	@test "$$$$(cat $$(EQCHECK_DIR)/mutant$(1).status)" = 0 || { echo "mutant $(1) not proved equal to the RTL"; exit 1; }

mutant$(1)-equiv-case: mutant$(1)-inputs
	@$$(PYTHON) $$(PROJECT_DIR)/tests/cases/changed_gate.py $$(EQCHECK_DIR)/in/$$(DESIGN_TOP)_mutant.v \
	  $$(EQCHECK_DIR)/in/$$(DESIGN_TOP)_changed_gate.v
	@$$(call eqcheck_job,case,in/$$(DESIGN_TOP)_changed_gate.v)
	$$(call eqcheck_run,case)
	@if [ "$$$$(cat $$(EQCHECK_DIR)/case.status)" = 1 ]; then echo "eqcheck finds the changed gate, as it must"; \
	  else echo "eqcheck did not report the changed gate as a difference"; exit 1; fi
endef
$(eval $(call mutant_equiv,12))
$(eval $(call mutant_equiv,27))

# Earlier releases' RTL against this source's synthesized netlist of rp3mux, from reset. Each reference is rtl/
# with tests/equiv/release_N.patch applied, and its sources are those of tests/equiv/release_N.files (both written
# by make releaseN-patch from the history). Only exit 0 passes; each case changes one gate of the
# netlist, and only exit 1 passes.

# $(call release_equiv,NAME,RELEASE): the targets NAME-inputs, NAME-equiv and NAME-equiv-case
define release_equiv
$(1)_PATCH = $$(abspath $$(TOOLS_DIR)/../tests/equiv/$(subst .,_,release_$(2)).patch)
$(1)_FILES = $$(abspath $$(TOOLS_DIR)/../tests/equiv/$(subst .,_,release_$(2)).files)
.PHONY: $(1)-inputs $(1)-equiv $(1)-equiv-case
$(1)-inputs $(1)-equiv $(1)-equiv-case: EQCHECK_DIR = $$(PROJECT_DIR)/build/eqcheck_$(1)

$(1)-inputs: $$$$(SYNTH_NETLIST) $$($(1)_PATCH) $$($(1)_FILES)
	@test "$$(DESIGN_TOP)" = rp3mux || { echo "release $(2) is of rp3mux, not $$(DESIGN_TOP)"; exit 1; }
	@rm -rf $$(EQCHECK_DIR)/in $$(EQCHECK_DIR)/reference && mkdir -p $$(EQCHECK_DIR)/in $$(EQCHECK_DIR)/reference
	@cp -r $$(PROJECT_DIR)/rtl $$(EQCHECK_DIR)/reference/
	@cd $$(EQCHECK_DIR)/reference && patch -p1 --batch --forward --no-backup-if-mismatch < $$($(1)_PATCH) > patch.log \
	  || { cat patch.log; echo "release $(2)'s RTL does not come from this rtl/ by $$($(1)_PATCH)"; exit 1; }
	@! find $$(EQCHECK_DIR)/reference -name '*.rej' -o -name '*.orig' | grep . || { echo "the patch did not apply cleanly"; exit 1; }
	@grep -q "REVISION = 16'h0104" $$(EQCHECK_DIR)/reference/rtl/rp3mux_pkg.sv || { echo "the copy's REVISION is not 16'h0104"; exit 1; }
	@grep -v '^#' $$($(1)_FILES) | sed 's|^|$$(EQCHECK_DIR)/reference/|' > $$(EQCHECK_DIR)/sources.f
	@test -s $$(EQCHECK_DIR)/sources.f || { echo "no sources listed for release $(2)"; exit 1; }
	@xargs -a $$(EQCHECK_DIR)/sources.f ls > /dev/null || { echo "a source of release $(2) is missing from the copy"; exit 1; }
	@gatesyn ref --top rp3mux $$(addprefix --lib ,$$(KIT_SLOW_LIBS)) --findings $$(EQCHECK_DIR)/ref_findings.txt \
	  -o $$(EQCHECK_DIR)/in/rp3mux_ref.v -f $$(EQCHECK_DIR)/sources.f > $$(EQCHECK_DIR)/ref.log 2>&1 \
	  || { tail -20 $$(EQCHECK_DIR)/ref.log; exit 1; }
	@cp $$(SYNTH_NETLIST) $$(EQCHECK_DIR)/in/rp3mux_synth.v

$(1)-equiv: $(1)-inputs
	@$$(call eqcheck_job,$(1),in/rp3mux_synth.v)
	$$(call eqcheck_run,$(1))
	@test "$$$$(cat $$(EQCHECK_DIR)/$(1).status)" = 0 || { echo "this RTL is not proved equal to release $(2)'s"; exit 1; }

$(1)-equiv-case: $(1)-inputs
	@$$(PYTHON) $$(PROJECT_DIR)/tests/cases/changed_gate.py $$(EQCHECK_DIR)/in/rp3mux_synth.v \
	  $$(EQCHECK_DIR)/in/rp3mux_changed_gate.v
	@$$(call eqcheck_job,case,in/rp3mux_changed_gate.v)
	$$(call eqcheck_run,case)
	@if [ "$$$$(cat $$(EQCHECK_DIR)/case.status)" = 1 ]; then echo "eqcheck finds the changed gate, as it must"; \
	  else echo "eqcheck did not report the changed gate as a difference"; exit 1; fi
endef
$(eval $(call release_equiv,release13,1.3))
$(eval $(call release_equiv,release14,1.4))

# The late-read guard's layout against the patched RTL of eco/late_read, from reset, with the job above. The
# LATE_ variables come from flow/eco_late.mk and flow/eco_late_checks.mk, which the Makefile includes only up
# to commit e6f550d: these targets run there, on the released layouts. The layout is read where the stage
# left it. The netlist is written from the stage's database without the scan outputs, and the spare cells stay in
# it. Only exit 0 passes.
LATE_EQUIV_DB = $(LATE_RESULTS)/6_final.odb
.PHONY: late-eqcheck-inputs late-equiv late-equiv-case late-equiv-gate-case late-equiv-synth late-equiv-synth-case
late-eqcheck-inputs late-equiv late-equiv-gate-case: EQCHECK_DIR = $(LATE_CHECKS)/equivalence
late-equiv-case: EQCHECK_DIR = $(LATE_CHECKS)/equivalence_case
late-equiv-case: LATE_EQUIV_DB = $(FINAL_DB)

# $(call late_reference,OPTIONS) writes the reference of the patched RTL
late_reference = $(if $(strip $(LATE_DESIGN_FILES)),,{ echo "no design files in $(LATE_SOURCES)/design.json"; exit 1; }; ) \
  printf '%s\n' $(DEFINE_LINES) $(LATE_DESIGN_FILES) > $(EQCHECK_DIR)/sources.f \
  && gatesyn ref --top $(DESIGN_TOP) $(addprefix --lib ,$(KIT_SLOW_LIBS)) $(1) --findings $(EQCHECK_DIR)/ref_findings.txt \
  -o $(EQCHECK_DIR)/in/$(DESIGN_TOP)_ref.v -f $(EQCHECK_DIR)/sources.f > $(EQCHECK_DIR)/ref.log 2>&1 \
  || { tail -20 $(EQCHECK_DIR)/ref.log; exit 1; }

late_eqcheck_inputs = @test -f $(LATE_EQUIV_DB) || { echo "no $(LATE_EQUIV_DB): $(1)"; exit 1; }; \
  rm -rf $(EQCHECK_DIR)/in && mkdir -p $(EQCHECK_DIR)/in; \
  $(call late_reference,--remove-port $(EQCHECK_SCAN_OUT)); \
  NETLIST_DB=$(LATE_EQUIV_DB) NETLIST_FULL=$(EQCHECK_DIR)/in/$(DESIGN_TOP)_routed.v \
  NETLIST_COMPARED=$(EQCHECK_DIR)/in/$(DESIGN_TOP)_compared.v SCAN_OUT_PORT=$(EQCHECK_SCAN_OUT) \
  $(call layout_run,$(LAYOUT_DIR)/placed_netlist.tcl) > $(EQCHECK_DIR)/netlist.log 2>&1 \
  || { tail -20 $(EQCHECK_DIR)/netlist.log; exit 1; }

# The case's verdict, job $(1) on $(2). A netlist without the guard differs at the read_cleared registers of both
# buffers, but only after a buffer has taken nearly its depth of slots, so no trace reaches a port within the
# budget: on the release's synthesis eqcheck ended with exit 2 after 692 s and named these two data inputs among
# its suspects. That verdict counts as the failure that the case asks for, and so does exit 1.
LATE_GUARD_POINTS = u_dl_buf.read_cleared u_ul_buf.read_cleared
define late_case_verdict
	@status=$$(cat $(EQCHECK_DIR)/$(1).status); \
	  if [ "$$status" = 1 ]; then echo "eqcheck finds $(2) unlike the patched RTL, as it must"; \
	  elif [ "$$status" = 2 ] && grep -q "Found difference: NOT VERIFIED" $(EQCHECK_DIR)/$(1).out \
	    && $(foreach point,$(LATE_GUARD_POINTS),grep -q "suspect: $(point)[$$ ]" $(EQCHECK_DIR)/$(1).out &&) true; then \
	    grep "suspect: " $(EQCHECK_DIR)/$(1).out | sed 's/.*diagnosis: //'; \
	    echo "eqcheck fails $(2) without a trace, at the read_cleared registers of the guard, as it must"; \
	  else echo "eqcheck did not report $(2) as unlike the patched RTL (exit $$status)"; exit 1; fi
endef

late-eqcheck-inputs: $$(LATE_SOURCES)/design.json
	$(call late_eqcheck_inputs,the stage has not written it (make eco-late-read))

late-equiv: late-eqcheck-inputs
	@$(call eqcheck_job,late,in/$(DESIGN_TOP)_compared.v)
	$(call eqcheck_run,late)
	@test "$$(cat $(EQCHECK_DIR)/late.status)" = 0 || { echo "the late-read layout is not proved equal to the patched RTL"; exit 1; }

# the released layout, which lacks the change
late-equiv-case: $$(LATE_SOURCES)/design.json
	$(call late_eqcheck_inputs,the released layout is missing (make route))
	@$(call eqcheck_job,case,in/$(DESIGN_TOP)_compared.v)
	$(call eqcheck_run,case)
	$(call late_case_verdict,case,the released layout)

# one gate of the stage's netlist changed, the first sg13g2_nand2_1 as in equiv-place-case: only exit 1 passes
late-equiv-gate-case: late-eqcheck-inputs
	@$(PYTHON) $(PROJECT_DIR)/tests/cases/changed_gate.py $(EQCHECK_DIR)/in/$(DESIGN_TOP)_compared.v \
	  $(EQCHECK_DIR)/in/$(DESIGN_TOP)_changed_gate.v
	@$(call eqcheck_job,gate,in/$(DESIGN_TOP)_changed_gate.v)
	$(call eqcheck_run,gate)
	@if [ "$$(cat $(EQCHECK_DIR)/gate.status)" = 1 ]; then echo "eqcheck finds the changed gate, as it must"; \
	  else echo "eqcheck did not report the changed gate as a difference"; exit 1; fi

# The patched synthesis, the stage's reference netlist, against the same RTL with the scan outputs kept, since
# both tie them low. Its case is the release's synthesis.
late-equiv-synth late-equiv-synth-case: EQCHECK_DIR = $(LATE_CHECKS)/equivalence_synth
late-equiv-synth: LATE_EQUIV_NETLIST = $(LATE_NETLIST)
late-equiv-synth-case: LATE_EQUIV_NETLIST = $(SYNTH_NETLIST)
late_equiv_synth = @test -f $(LATE_EQUIV_NETLIST) || { echo "no $(LATE_EQUIV_NETLIST): make $(1) first"; exit 1; }; \
  rm -rf $(EQCHECK_DIR)/in && mkdir -p $(EQCHECK_DIR)/in; $(call late_reference,); \
  cp $(LATE_EQUIV_NETLIST) $(EQCHECK_DIR)/in/$(DESIGN_TOP)_synth.v

late-equiv-synth: $$(LATE_SOURCES)/design.json
	$(call late_equiv_synth,late-synth)
	@$(call eqcheck_job,synth,in/$(DESIGN_TOP)_synth.v)
	$(call eqcheck_run,synth)
	@test "$$(cat $(EQCHECK_DIR)/synth.status)" = 0 || { echo "the patched synthesis is not proved equal to the patched RTL"; exit 1; }

late-equiv-synth-case: $$(LATE_SOURCES)/design.json
	$(call late_equiv_synth,synth)
	@$(call eqcheck_job,case,in/$(DESIGN_TOP)_synth.v)
	$(call eqcheck_run,case)
	$(call late_case_verdict,case,the release's synthesis)

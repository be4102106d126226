# ====================================================================
# masks.mk
# Mask comparisons of the layouts and their releases
# ====================================================================

MASKS_DIR     := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
MASKS_ROOT    := $(patsubst %/,%,$(dir $(MASKS_DIR)))

MASKS_BUILD    = $(MASKS_ROOT)/build/masks
MASKS_RESULTS  = $(MASKS_ROOT)/build/flow/results/ihp-sg13g2/iseo_tcn
MASKS_START   ?= $(MASKS_RESULTS)/base/6_final.gds
MASKS_CHANGED ?= $(MASKS_RESULTS)/metal/6_final.gds
MASKS_DEF     ?= $(basename $(MASKS_START)).def
MASKS_TEST     = $(MASKS_BUILD)/test/6_final.gds
MASKS_LAYERS  ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
MASKS_ALLOW   ?= Metal1 Metal2 Metal3 Metal4 Via1 Via2 Via3
MASKS_PYTHON  ?= $(or $(PYTHON_EXE),python3)
MASKS_WALL_S  ?= 900
MASKS_RELEASE ?= $(MASKS_ROOT)/eco/release_1_8_masks.json

.PHONY: compare-masks compare-masks-bad masks-test-copy compare-release compare-release-base \
        compare-release-bad release-digest compare-release-final compare-release-final-bad \
        release-final-digest compare-release-150 compare-release-150-bad release-150-digest \
        compare-release-sp compare-release-sp-bad release-sp-digest \
        compare-masks-fmetal compare-masks-fmetal-bad masks-fmetal-test-copy

# $(call masks_compare,START,CHANGED,REPORT)
masks_compare = timeout $(MASKS_WALL_S) $(MASKS_PYTHON) $(MASKS_DIR)/compare_masks.py $(1) $(2) \
  --layers $(MASKS_LAYERS) --allow $(MASKS_ALLOW) --report $(3)

# ====================================================================
# Base against metal revision
# ====================================================================

# The GDS files are read as they are. Neither is a prerequisite, so
# this target never starts a layout run.
compare-masks:
	@mkdir -p $(MASKS_BUILD)
	@$(call masks_compare,$(MASKS_START),$(MASKS_CHANGED),$(MASKS_BUILD)/compare.rpt); status=$$?; \
	[ $$status -ne 124 ] || echo "compare-masks: FAIL, no result within $(MASKS_WALL_S) s"; exit $$status

# ====================================================================
# Copies of a layout, changed by one edit each
# ====================================================================

# Arguments: source GDS, target GDS, case, site width in dbu. The wires
# case is the test copy that stands in for the metal revision until it
# is built: Metal2 and Metal3 shapes removed and added, one Via2 via
# cell instance removed.
define masks_copy
import sys
import klayout.db as db

source, target, case, site = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4])
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
box = top.bbox()
x, y = box.center().x, box.center().y
logic = [instance for instance in top.each_inst() if instance.cell.name.startswith("sg13g2_")
         and not any(word in instance.cell.name for word in ("fill", "decap", "antenna"))]
chosen = min(logic, key=lambda instance: (str(instance.property(1)), instance.cell.name))

if case == "wires":
    for layer, count in ((10, 3), (30, 2)):
        shapes = top.shapes(layout.layer(layer, 0))
        for shape in list(shapes.each())[:count]:
            shapes.erase(shape)
    top.shapes(layout.layer(10, 0)).insert(db.Box(x, y, x + 200, y + 2000))
    top.shapes(layout.layer(10, 0)).insert(db.Box(x + 960, y, x + 1160, y + 2000))
    top.shapes(layout.layer(30, 0)).insert(db.Box(x, y + 3780, x + 2000, y + 3980))
    via = next(instance for instance in top.each_inst() if instance.cell.name == "VIA_Via2_YX")
    via.delete()
    print("masks_copy: 3 Metal2 and 2 Metal3 shapes removed, 2 Metal2 and 1 Metal3 added, 1 VIA_Via2_YX removed")

elif case == "cell":
    chosen.transform(db.Trans(db.Vector(site, 0)))
    print(f"masks_copy: {chosen.property(1)} ({chosen.cell.name}) moved by {site} dbu in x")

elif case == "master":
    chosen.cell.shapes(layout.layer(8, 0)).insert(db.Box(0, 0, 160, 160))
    print(f"masks_copy: one Metal1 box added inside {chosen.cell.name}")

elif case == "metal5":
    top.shapes(layout.layer(67, 0)).insert(db.Box(x, y, x + 1600, y + 1600))
    print("masks_copy: one Metal5 box added at the middle of the block")

elif case == "held":
    top.shapes(layout.layer(1, 0)).insert(db.Box(x, y, x + 1600, y + 1600))
    print("masks_copy: one Activ box added at the middle of the block")

elif case == "renamed":
    name = str(chosen.property(1))
    chosen.set_property(1, f"{name}_renamed")
    print(f"masks_copy: {name} ({chosen.cell.name}) renamed {name}_renamed")

else:
    sys.exit(f"masks_copy: no case '{case}'")

layout.write(target)
endef
export masks_copy

# $(call masks_make_copy,SOURCE,TARGET,CASE[,DEF])
masks_make_copy = site=$$(awk '$$1 == "ROW" { print $$(NF - 2); exit }' $(or $(4),$(MASKS_DEF))); \
  [ -n "$$site" ] || { echo "no site width in the rows of $(or $(4),$(MASKS_DEF))"; false; } && \
  mkdir -p $(dir $(2)) && $(MASKS_PYTHON) -c "$$masks_copy" $(1) $(2) $(3) $$site

# The test copy is made again whenever the start layout is newer
masks-test-copy:
	@test -f $(MASKS_START) || { echo "masks-test-copy: no start layout $(MASKS_START)"; exit 2; }
	@if [ ! $(MASKS_TEST) -nt $(MASKS_START) ]; then $(call masks_make_copy,$(MASKS_START),$(MASKS_TEST),wires); fi

# ====================================================================
# Broken copies
# ====================================================================

# The metal revision, or the test copy while it is not built, with one
# standard cell moved by a site, one Metal5 box added, or one Metal1 box
# added inside a standard cell. Each must fail in its own group and in
# no other.
MASKS_BAD_CASES = cell:instances:moved metal5:layers:Metal5.drawing master:cells:differs

ifneq ($(wildcard $(MASKS_CHANGED)),)
MASKS_BAD_SOURCE = $(MASKS_CHANGED)
MASKS_BAD_PREREQUISITE =
else
MASKS_BAD_SOURCE = $(MASKS_TEST)
MASKS_BAD_PREREQUISITE = masks-test-copy
endif

compare-masks-bad: $(MASKS_BAD_PREREQUISITE)
	@mkdir -p $(MASKS_BUILD)/bad
	@echo "compare-masks-bad: broken copies of $(MASKS_BAD_SOURCE)"
	@missed=0; \
	for entry in $(MASKS_BAD_CASES); do \
	  case=$${entry%%:*}; rest=$${entry#*:}; group=$${rest%%:*}; word=$${rest#*:}; \
	  base=$(MASKS_BUILD)/bad/$$case; \
	  { $(call masks_make_copy,$(MASKS_BAD_SOURCE),$$base.gds,$$case); } > $$base.make.log 2>&1 \
	    || { echo "$$case: broken copy not made"; tail -5 $$base.make.log; missed=1; continue; }; \
	  grep '^masks_copy:' $$base.make.log; \
	  $(call masks_compare,$(MASKS_START),$$base.gds,$$base.rpt) > /dev/null 2>&1; status=$$?; \
	  if [ $$status -eq 1 ] && [ $$(grep -c '^FAIL' $$base.rpt) -eq 1 ] \
	     && grep -A1 "^FAIL  $$group " $$base.rpt | grep -q "$$word"; then \
	    echo "$$case: caught"; grep -A1 '^FAIL' $$base.rpt; \
	  else \
	    echo "$$case: NOT caught (exit $$status)"; grep -E '^(FAIL|compare_masks: (PASS|FAIL))' $$base.rpt; missed=1; \
	  fi; \
	done; exit $$missed

# ====================================================================
# Base and metal layouts against release 1.8
# ====================================================================

# The metal revision's masks are made against the released base, and
# every other check compares the metal revision with the base of the same
# build. Both layouts are therefore held to a committed digest of each
# layer, instance and cell of release 1.8's GDS, with no change allowed.
# $(call masks_release,NAME=GDS ...,REPORT[,DIGEST])
masks_release = timeout $(MASKS_WALL_S) $(MASKS_PYTHON) $(MASKS_DIR)/compare_masks.py $(1) \
  --layers $(MASKS_LAYERS) --digest $(or $(3),$(MASKS_RELEASE)) --report $(2)

compare-release:
	@mkdir -p $(MASKS_BUILD)
	@$(call masks_release,base=$(MASKS_START) metal=$(MASKS_CHANGED),$(MASKS_BUILD)/release.rpt); status=$$?; \
	[ $$status -ne 124 ] || echo "compare-release: FAIL, no result within $(MASKS_WALL_S) s"; exit $$status

# The base alone, where the metal revision is not built
compare-release-base:
	@mkdir -p $(MASKS_BUILD)
	@$(call masks_release,base=$(MASKS_START),$(MASKS_BUILD)/release_base.rpt); status=$$?; \
	[ $$status -ne 124 ] || echo "compare-release-base: FAIL, no result within $(MASKS_WALL_S) s"; exit $$status

# Copies of the base with one cell moved by a site, one Metal5 box added,
# or one Metal1 box added inside a standard cell. Each must fail against
# the released base in its own group and in no other.
RELEASE_BAD_CASES = cell:instances:content metal5:layers:Metal5.drawing master:cells:differs

# $(call masks_release_bad,TARGET,NAME,GDS,DEF,DIGEST,FOLDER)
# The cases run side by side, each writing its verdict
define masks_release_bad
@mkdir -p $(6)
@test -f $(3) || { echo "$(1): no $(2) layout $(3)"; exit 2; }
@for entry in $(RELEASE_BAD_CASES); do \
  ( case=$${entry%%:*}; rest=$${entry#*:}; group=$${rest%%:*}; word=$${rest#*:}; \
    base=$(6)/$$case; rm -f $$base.verdict; \
    { $(call masks_make_copy,$(3),$$base.gds,$$case,$(4)); } > $$base.make.log 2>&1 \
      || { echo "$$case: broken copy not made" > $$base.verdict; exit 0; }; \
    $(call masks_release,$(2)=$$base.gds,$$base.rpt,$(5)) > /dev/null 2>&1; status=$$?; \
    if [ $$status -eq 1 ] && [ $$(grep -c '^FAIL' $$base.rpt) -eq 1 ] \
       && grep -A1 "^FAIL  $$group " $$base.rpt | grep -q "$$word"; then \
      { grep '^masks_copy:' $$base.make.log; echo "$$case: caught"; grep -A1 '^FAIL' $$base.rpt; } > $$base.verdict; \
    else \
      { echo "$$case: NOT caught (exit $$status)"; grep -E '^(FAIL|compare_masks: (PASS|FAIL))' $$base.rpt; } > $$base.verdict; \
    fi ) & \
done; wait; \
missed=0; \
for entry in $(RELEASE_BAD_CASES); do \
  verdict=$(6)/$${entry%%:*}.verdict; \
  if [ -f $$verdict ]; then cat $$verdict; else echo "$${entry%%:*}: no verdict"; missed=1; fi; \
  grep -q ': caught$$' $$verdict 2>/dev/null || missed=1; \
done; exit $$missed
endef

compare-release-bad:
	$(call masks_release_bad,compare-release-bad,base,$(MASKS_START),$(MASKS_DEF),$(MASKS_RELEASE),$(MASKS_BUILD)/release-bad)

# Writes the digest from a build of the release commit. Run by hand only.
release-digest:
	@test -n "$(RELEASE_COMMIT)" || { echo "release-digest: give RELEASE_COMMIT, the commit that built the layouts"; exit 2; }
	$(MASKS_PYTHON) $(MASKS_DIR)/compare_masks.py base=$(MASKS_START) metal=$(MASKS_CHANGED) \
	  --layers $(MASKS_LAYERS) --write-digest $(MASKS_RELEASE) \
	  --source "release 1.8, the base and metal GDS built from commit $(RELEASE_COMMIT)"

# ====================================================================
# Final layout against release 1.8
# ====================================================================

# The final revision's GDS of release 1.8 is held to a digest of its own
# in the same way, so that a later change to a file that the final reads
# shows as a change of its masks. The broken copies take the site width
# from the final's DEF.
MASKS_FINAL         ?= $(MASKS_RESULTS)/final/6_final.gds
MASKS_FINAL_DEF     ?= $(basename $(MASKS_FINAL)).def
MASKS_FINAL_RELEASE ?= $(MASKS_ROOT)/eco/release_1_8_final_masks.json

compare-release-final:
	@mkdir -p $(MASKS_BUILD)
	@$(call masks_release,final=$(MASKS_FINAL),$(MASKS_BUILD)/release_final.rpt,$(MASKS_FINAL_RELEASE)); status=$$?; \
	[ $$status -ne 124 ] || echo "compare-release-final: FAIL, no result within $(MASKS_WALL_S) s"; exit $$status

compare-release-final-bad:
	$(call masks_release_bad,compare-release-final-bad,final,$(MASKS_FINAL),$(MASKS_FINAL_DEF),$(MASKS_FINAL_RELEASE),$(MASKS_BUILD)/release-final-bad)

# Writes the final's digest from a build of the release commit. Run by
# hand only.
release-final-digest:
	@test -n "$(RELEASE_COMMIT)" || { echo "release-final-digest: give RELEASE_COMMIT, the commit that built the layout"; exit 2; }
	$(MASKS_PYTHON) $(MASKS_DIR)/compare_masks.py final=$(MASKS_FINAL) \
	  --layers $(MASKS_LAYERS) --write-digest $(MASKS_FINAL_RELEASE) --written-by "make release-final-digest" \
	  --source "release 1.8, the final GDS built from commit $(RELEASE_COMMIT)"

# ====================================================================
# 150 MHz grade against release 1.8
# ====================================================================

# The grade's GDS of release 1.8 has a digest of its own, as the final
# has. The digest is written from any build's grade GDS, given with
# MASKS_GRADE, and the broken copies take the site width from its DEF.
MASKS_GRADE         ?= $(MASKS_RESULTS)/grade150/6_final.gds
MASKS_GRADE_DEF     ?= $(basename $(MASKS_GRADE)).def
MASKS_GRADE_RELEASE ?= $(MASKS_ROOT)/eco/release_1_8_150_masks.json

compare-release-150:
	@mkdir -p $(MASKS_BUILD)
	@$(call masks_release,grade150=$(MASKS_GRADE),$(MASKS_BUILD)/release_150.rpt,$(MASKS_GRADE_RELEASE)); status=$$?; \
	[ $$status -ne 124 ] || echo "compare-release-150: FAIL, no result within $(MASKS_WALL_S) s"; exit $$status

compare-release-150-bad:
	$(call masks_release_bad,compare-release-150-bad,grade150,$(MASKS_GRADE),$(MASKS_GRADE_DEF),$(MASKS_GRADE_RELEASE),$(MASKS_BUILD)/release-150-bad)

# Writes the grade's digest from a build of the release commit. Run by
# hand only.
release-150-digest:
	@test -n "$(RELEASE_COMMIT)" || { echo "release-150-digest: give RELEASE_COMMIT, the commit that built the layout"; exit 2; }
	$(MASKS_PYTHON) $(MASKS_DIR)/compare_masks.py grade150=$(MASKS_GRADE) \
	  --layers $(MASKS_LAYERS) --write-digest $(MASKS_GRADE_RELEASE) --written-by "make release-150-digest" \
	  --source "release 1.8, the 150 MHz grade's GDS built from commit $(RELEASE_COMMIT), read from $(MASKS_GRADE)"

# ====================================================================
# Single-port derivative against release 1.8
# ====================================================================

# The derivative's GDS of release 1.8 has a digest of its own, written
# and used as the grade's is. The broken copies take the site width from
# the derivative's DEF.
MASKS_SP         ?= $(MASKS_RESULTS)/sp/6_final.gds
MASKS_SP_DEF     ?= $(basename $(MASKS_SP)).def
MASKS_SP_RELEASE ?= $(MASKS_ROOT)/eco/release_1_8_sp_masks.json

compare-release-sp:
	@mkdir -p $(MASKS_BUILD)
	@$(call masks_release,sp=$(MASKS_SP),$(MASKS_BUILD)/release_sp.rpt,$(MASKS_SP_RELEASE)); status=$$?; \
	[ $$status -ne 124 ] || echo "compare-release-sp: FAIL, no result within $(MASKS_WALL_S) s"; exit $$status

compare-release-sp-bad:
	$(call masks_release_bad,compare-release-sp-bad,sp,$(MASKS_SP),$(MASKS_SP_DEF),$(MASKS_SP_RELEASE),$(MASKS_BUILD)/release-sp-bad)

# Writes the derivative's digest from a build of the release commit.
# Run by hand only.
release-sp-digest:
	@test -n "$(RELEASE_COMMIT)" || { echo "release-sp-digest: give RELEASE_COMMIT, the commit that built the layout"; exit 2; }
	$(MASKS_PYTHON) $(MASKS_DIR)/compare_masks.py sp=$(MASKS_SP) \
	  --layers $(MASKS_LAYERS) --write-digest $(MASKS_SP_RELEASE) --written-by "make release-sp-digest" \
	  --source "release 1.8, the single-port derivative's GDS built from commit $(RELEASE_COMMIT), read from $(MASKS_SP)"

# ====================================================================
# Metal-only revision of the final
# ====================================================================

# The fmetal revision may change the final's routed layout on Metal1 to
# Metal4 and Via1 to Via3 only. Its GDS is checked in two parts, side by
# side: every other layer against the digest of the released final, and
# its cells, their places and names and its fill against the final of
# the same build, as compare-masks does for the metal revision.
MASKS_FMETAL      ?= $(MASKS_RESULTS)/fmetal/6_final.gds
MASKS_FMETAL_TEST  = $(MASKS_BUILD)/test-fmetal/6_final.gds

# $(call masks_fmetal,FINAL,FMETAL,REPORT)
# Writes REPORT_release.rpt and REPORT_final.rpt and sets release and
# final to the exit codes of the two parts. The digest's layout is named
# final, so the fmetal GDS goes by that name. A shell variable given as
# REPORT must be braced, or the suffix joins its name.
masks_fmetal = { $(call masks_release,final=$(2),$(3)_release.rpt,$(MASKS_FINAL_RELEASE)) --free-layers $(MASKS_ALLOW); } \
  > /dev/null 2>&1 & pid=$$!; \
  $(call masks_compare,$(1),$(2),$(3)_final.rpt) > /dev/null 2>&1; final=$$?; \
  wait $$pid; release=$$?

compare-masks-fmetal:
	@mkdir -p $(MASKS_BUILD)
	@rm -f $(MASKS_BUILD)/fmetal_release.rpt $(MASKS_BUILD)/fmetal_final.rpt; \
	$(call masks_fmetal,$(MASKS_FINAL),$(MASKS_FMETAL),$(MASKS_BUILD)/fmetal); \
	echo "== held layers against the released final (exit $$release)"; cat $(MASKS_BUILD)/fmetal_release.rpt; \
	echo "== cells and layers against the final (exit $$final)"; cat $(MASKS_BUILD)/fmetal_final.rpt; \
	for status in $$release $$final; do \
	  [ $$status -ne 124 ] || echo "compare-masks-fmetal: FAIL, no result within $(MASKS_WALL_S) s"; \
	done; \
	if [ $$release -eq 0 ] && [ $$final -eq 0 ]; then echo "compare-masks-fmetal: PASS"; \
	else echo "compare-masks-fmetal: FAIL"; exit 1; fi

# Stands in for the fmetal GDS until it is built
masks-fmetal-test-copy:
	@test -f $(MASKS_FINAL) || { echo "masks-fmetal-test-copy: no final layout $(MASKS_FINAL)"; exit 2; }
	@if [ ! $(MASKS_FMETAL_TEST) -nt $(MASKS_FINAL) ]; then \
	  $(call masks_make_copy,$(MASKS_FINAL),$(MASKS_FMETAL_TEST),wires,$(MASKS_FINAL_DEF)); fi

# Broken copies of the fmetal GDS, or of its test copy, each given as
# CASE:RELEASE:FINAL with the group and word expected in the FAIL line
# of each part, or - where that part must pass. The held case adds its
# Activ box to a copy of the final as well. A change that both layouts
# share since the release can only be caught by the release part.
FMETAL_BAD_CASES = cell:-:instances/moved master:-:cells/differs renamed:-:instances/renamed \
                   metal5:layers/Metal5.drawing:layers/Metal5.drawing held:layers/Activ.drawing:-
FMETAL_BAD_BOTH  = held

ifneq ($(wildcard $(MASKS_FMETAL)),)
FMETAL_BAD_SOURCE = $(MASKS_FMETAL)
FMETAL_BAD_PREREQUISITE =
else
FMETAL_BAD_SOURCE = $(MASKS_FMETAL_TEST)
FMETAL_BAD_PREREQUISITE = masks-fmetal-test-copy
endif

# A part passes its case when it passes where - is expected, or fails
# with exit 1 in exactly one group, the one expected.
compare-masks-fmetal-bad: $(FMETAL_BAD_PREREQUISITE)
	@mkdir -p $(MASKS_BUILD)/fmetal-bad
	@echo "compare-masks-fmetal-bad: broken copies of $(FMETAL_BAD_SOURCE)"
	@judge() { \
	  if [ "$$2" = - ]; then [ $$1 -eq 0 ]; return; fi; \
	  [ $$1 -eq 1 ] && [ $$(grep -c '^FAIL' $$3) -eq 1 ] && grep -A1 "^FAIL  $${2%%/*} " $$3 | grep -q "$${2#*/}"; \
	}; \
	missed=0; \
	for entry in $(FMETAL_BAD_CASES); do \
	  case=$${entry%%:*}; rest=$${entry#*:}; expect_release=$${rest%%:*}; expect_final=$${rest#*:}; \
	  base=$(MASKS_BUILD)/fmetal-bad/$$case; start=$(MASKS_FINAL); rm -f $$base*.rpt; \
	  { $(call masks_make_copy,$(FMETAL_BAD_SOURCE),$$base.gds,$$case,$(MASKS_FINAL_DEF)); } > $$base.make.log 2>&1 \
	    || { echo "$$case: broken copy not made"; tail -5 $$base.make.log; missed=1; continue; }; \
	  if echo " $(FMETAL_BAD_BOTH) " | grep -q " $$case "; then \
	    start=$$base.final.gds; \
	    { $(call masks_make_copy,$(MASKS_FINAL),$$start,$$case,$(MASKS_FINAL_DEF)); } >> $$base.make.log 2>&1 \
	      || { echo "$$case: broken copy of the final not made"; tail -5 $$base.make.log; missed=1; continue; }; \
	  fi; \
	  grep -m1 '^masks_copy:' $$base.make.log; \
	  [ $$start = $(MASKS_FINAL) ] || echo "$$case: the same edit in a copy of the final"; \
	  $(call masks_fmetal,$$start,$$base.gds,$${base}); \
	  if judge $$release $$expect_release $${base}_release.rpt && judge $$final $$expect_final $${base}_final.rpt; then \
	    echo "$$case: caught (release part exit $$release, final part exit $$final)"; \
	  else \
	    echo "$$case: NOT caught (release part exit $$release, expected $$expect_release; final part exit $$final, expected $$expect_final)"; \
	    missed=1; \
	  fi; \
	  grep -h -A1 '^FAIL' $${base}_release.rpt $${base}_final.rpt 2>/dev/null | grep -v -e '^--$$' -e '^$$'; \
	done; exit $$missed

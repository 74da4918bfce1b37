# ORUST-RAU block build: RTL checks, layout stages, sign-off and hand-off views.
# Every result lands under build/, which may be a link to a cache folder.

SHELL := /bin/bash
.DEFAULT_GOAL := help
BUILD := build
DESIGN_TOP := rau
SIGNOFF_CONFIG := signoff/rau.toml
RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))" 2>/dev/null)

# SIGN-OFF OF EVERY LEVEL
# make signoff signs off release 1.1 (the release's own target, in a make of its own), the ECO on
# its database, the 1.2 GHz grade and the compact part. Each level runs whole even when another
# fails. The layouts of the grade and the compact part need nothing of the others, so they are
# built one after the other while release 1.1 is, once the files that all read are made; the
# sign-off runs stay one at a time.
ifeq ($(MAKECMDGOALS)$(SIGNOFF_LEVEL),signoff)
.PHONY: signoff
signoff:
	@mkdir -p $(BUILD)/signoff && rm -f $(BUILD)/signoff/levels.failed
	@$(MAKE) --no-print-directory macro-libs eco-source SIGNOFF_LEVEL=release
	@{ $(MAKE) --no-print-directory grade-build SIGNOFF_LEVEL=grade > $(BUILD)/signoff/grade_build.log 2>&1; \
		status=$$?; $(MAKE) --no-print-directory compact-build SIGNOFF_LEVEL=compact > $(BUILD)/signoff/compact_build.log 2>&1 \
		&& exit $$status; } & build=$$!; \
	$(MAKE) --no-print-directory signoff SIGNOFF_LEVEL=release || touch $(BUILD)/signoff/levels.failed; \
	wait $$build || { tail -n 20 $(BUILD)/signoff/grade_build.log $(BUILD)/signoff/compact_build.log; \
		echo "FAIL grade-build or compact-build: see $(BUILD)/signoff/grade_build.log and compact_build.log"; }
	@$(MAKE) --no-print-directory eco-signoff SIGNOFF_LEVEL=eco || touch $(BUILD)/signoff/levels.failed
	@$(MAKE) --no-print-directory grade-signoff SIGNOFF_LEVEL=grade || touch $(BUILD)/signoff/levels.failed
	@$(MAKE) --no-print-directory compact-signoff SIGNOFF_LEVEL=compact || touch $(BUILD)/signoff/levels.failed
	@test ! -e $(BUILD)/signoff/levels.failed
else
-include tools/tools.mk
-include flow/flow.mk
-include model/murphi/model.mk
-include tools/checks.mk
-include flow/levels.mk
-include eco/eco.mk
-include grade/grade.mk
-include compact/compact.mk
endif

.PHONY: help ci rtl-checks signoff tables views layout-digest clean

help:
	@echo "make ci            what CI runs: lock, design, bench and mutants; flow to global placement; equivalence; early sign-off; floorplan check"
	@echo "make signoff       whole rebuild to GDS of release 1.1, its ECO, the 1.2 GHz grade and the compact part, then the sign-off command and the project's own checks on each"
	@echo "make model         the ring link protocol models (outside CI)"
	@echo "make views         hand-off views: GDS, LEF, Liberty (SS, FF), netlist, SPEF, SDC"
	@echo "make layout-digest each level's final DEF and GDS by digest, the GDS without its dates"
	@echo "make power-report  power by cell group and the clock network's power, from a sign-off run (SIGNOFF_RUN)"

# GENERATED TABLES
tables:
	mkdir -p $(BUILD)/tables
	python3 scripts/gen_tables.py -o $(BUILD)/tables/rau_tables_pkg.sv
	cmp rtl/rau_tables_pkg.sv $(BUILD)/tables/rau_tables_pkg.sv

# CI
ci:
	bash scripts/ci_steps.sh

rtl-checks: macro-libs
	mkdir -p $(BUILD)/signoff
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/rtl

# The final DEF of each level by SHA-256, and its GDS by a digest without the merge's dates.
layout-digest:
	@python3 scripts/layout_digest.py --def $(FINAL_DEF) $(ECO_FINAL)/$(DESIGN_TOP).def $(GRADE_FINAL)/$(DESIGN_TOP).def \
		$(COMPACT_FINAL)/$(DESIGN_TOP).def --gds $(FINAL_GDS) $(ECO_FINAL)/$(DESIGN_TOP).gds $(GRADE_FINAL)/$(DESIGN_TOP).gds \
		$(COMPACT_FINAL)/$(DESIGN_TOP).gds

clean:
	rm -rf $(BUILD)/*

# Release 1.1: the sources with the ECO patches applied, and the checks that run on them

ECO_DIR = build/eco
ECO_SOURCE = $(ECO_DIR)/src
ECO_PATCHES = eco/rtl.patch eco/tests.patch
ECO_STAMP = $(ECO_DIR)/src.sum
ECO_DESIGN = $(ECO_DIR)/design.json
ECO_SIGNOFF_CONFIG = signoff/matapedia_frc_peak_floor.toml
ECO_SIGNOFF_THREADS ?= 8
ECO_BENCH_THREADS ?= 2

# Patched copy
# The copy holds the committed files, so that work in progress in this checkout stays out of it,
# and the patches as they are here. It is made again only when the commit's tree or a patch has
# changed, and a patch that leaves a reject fails the target. Results built inside the copy go
# with it.
eco-source:
	@mkdir -p $(ECO_DIR)
	@sum=$$( { git ls-tree -r HEAD | grep -v -P '\t(eco|runs)/'; md5sum $(ECO_PATCHES); } | md5sum | cut -d' ' -f1); \
	if [ -d $(ECO_SOURCE) ] && [ "$$sum" = "$$(cat $(ECO_STAMP) 2> /dev/null)" ]; then \
	  echo "eco: $(ECO_SOURCE) is up to date"; exit 0; \
	fi; \
	rm -rf $(ECO_SOURCE) $(ECO_STAMP); \
	mkdir -p $(ECO_SOURCE); \
	git archive HEAD -- . ':(exclude)eco' ':(exclude)runs' | tar -xf - -C $(ECO_SOURCE) || exit 1; \
	for patch in $(ECO_PATCHES); do \
	  echo "eco: $$patch"; \
	  patch -d $(ECO_SOURCE) -p1 --forward --no-backup-if-mismatch -i $(CURDIR)/$$patch || exit 1; \
	done; \
	rejects=$$(find $(ECO_SOURCE) -name '*.rej'); \
	if [ -n "$$rejects" ]; then echo "eco: rejects $$rejects"; exit 1; fi; \
	echo $$sum > $(ECO_STAMP)

# Design description of the copy
# Sign-off reads it from the project's root, so every file and data path points into the copy.
# The specification, the flow and its constraints stay the project's own. The bench also runs
# from the root, and +cases sends it to the copy's cases.
define ECO_DESIGN_SCRIPT
import json
import sys

source, prefix = sys.argv[1:]
design = json.load(open(source))
bench = design["bench"]
for table, key in ((design, "files"), (design, "inc"), (bench, "files"), (bench, "inc"), (bench, "data")):
    table[key] = [prefix + path for path in table[key]]
bench["plusargs"] = ["%s +cases=%stests/cases" % (args, prefix) for args in bench["plusargs"]]
design["model"] = prefix + design["model"]
json.dump(design, sys.stdout, indent=2)
print()
endef
export ECO_DESIGN_SCRIPT

$(ECO_DESIGN): eco-source
	python3 -c "$$ECO_DESIGN_SCRIPT" $(ECO_SOURCE)/design.json $(ECO_SOURCE)/ > $@.new
	mv $@.new $@

# Checks of the copy, run with its own make rules and build folder
eco-cases-check: eco-source
	$(MAKE) -C $(ECO_SOURCE) cases-check

eco-bench: eco-source
	$(MAKE) -C $(ECO_SOURCE) bench BENCH_THREADS=$(ECO_BENCH_THREADS)

eco-unit: eco-source
	$(MAKE) -C $(ECO_SOURCE) unit-infra unit-peaks

eco-function: $(ECO_DESIGN)
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(ECO_SIGNOFF_THREADS) \
	  --out build/signoff/eco_function

.PHONY: eco-source eco-cases-check eco-bench eco-unit eco-function

# Release 1.4 on a copy of the tree

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
TREE ?= $(ROOT)/build/release_1_4
PATCH := $(ROOT)/eco/swap_done.patch
PYTHON ?= python3

.PHONY: tree bench bench_release_1_3 xcheck patch

# Copy the committed tree, index it so that git diff shows the change later, check
# the patch and apply it.
define copy_tree
	rm -rf $(TREE)
	mkdir -p $(TREE)
	git -C $(ROOT) archive HEAD | tar -x -C $(TREE)
	git -C $(TREE) init -q
	git -C $(TREE) add -A
	patch -d $(TREE) -p1 --dry-run --quiet < $(PATCH)
	patch -d $(TREE) -p1 --no-backup-if-mismatch < $(PATCH)
	touch $(TREE)/.patched
endef

tree:
	$(copy_tree)

$(TREE)/.patched:
	$(copy_tree)

bench: $(TREE)/.patched
	cd $(TREE) && $(PYTHON) tb/run_bench.py --build build/tb

# The patched testbench on the release 1.3 RTL, where swap_done must fail.
bench_release_1_3: $(TREE)/.patched
	cd $(TREE) && ! $(PYTHON) tb/run_bench.py --build build/tb_release_1_3 --rtl $(ROOT)/rtl --only swap_done
	grep -q "^ERROR: .*SWAP_DONE reads 0" $(TREE)/build/tb_release_1_3/run.test=swap_done.log
	@echo "bench_release_1_3: swap_done failed on the release 1.3 RTL, as it must"

xcheck: $(TREE)/.patched
	$(MAKE) -C $(TREE) xcheck_rtl

# Write the patch again from the copy, after you have edited the files there.
patch: $(TREE)/.patched
	git -C $(TREE) add -N .
	{ echo "Release 1.4: STATUS bit 18 SWAP_DONE and ID revision 0x02."; \
	  echo "Written by make -C eco patch from a patched copy of the tree."; \
	  echo; \
	  git -C $(TREE) diff -- . ':!.patched'; } > $(PATCH)

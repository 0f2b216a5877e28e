.PHONY: eco-src eco-patch-sums

# Included before any target, this file must not become the default goal
ECO_DEFAULT_GOAL := $(.DEFAULT_GOAL)

# PATCHED SOURCE

ECO_SRC = build/eco/src
ECO_STAMP = build/eco/src.stamp
ECO_SUMS = build/eco/patches.sum
ECO_PATCHES = eco/rtl.patch eco/bench.patch tools/eco_bench.patch
ECO_TRACKED := $(wildcard $(filter-out build/%,$(shell git ls-files 2>/dev/null || find . -path ./build -prune -o -path ./.git -prune -o -type f -printf '%P\n')))

eco-src: $(ECO_STAMP)

# The sums file changes only when a patch is added, removed or edited, so a
# bench patch that appears or goes away also remakes the copy.
$(ECO_SUMS): eco-patch-sums
	@mkdir -p $(@D)
	@sha256sum $(ECO_PATCHES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

eco-patch-sums:

# The copy is made beside the old one and takes its place only once every
# patch has applied, so a failed patch leaves no copy and no stamp.
$(ECO_STAMP): $(ECO_SUMS) $(ECO_PATCHES) $(ECO_TRACKED) eco/eco.mk
	rm -rf $(ECO_SRC) $(ECO_SRC).new $@
	mkdir -p $(ECO_SRC).new
	{ git ls-files -z 2>/dev/null || find . -path ./build -prune -o -path ./.git -prune -o -type f -printf '%P\0'; } \
		| grep -zv '^build/' | tar --null --ignore-failed-read -T - -cf - | tar -xf - -C $(ECO_SRC).new
	for patch_file in $(ECO_PATCHES); do \
		patch -d $(ECO_SRC).new -p1 --fuzz=0 --no-backup-if-mismatch --forward < $$patch_file || exit 1; \
	done
	mkdir -p $(ECO_SRC).new/build
	mv $(ECO_SRC).new $(ECO_SRC)
	cp $(ECO_SUMS) $@

.DEFAULT_GOAL := $(ECO_DEFAULT_GOAL)

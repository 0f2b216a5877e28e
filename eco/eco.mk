.PHONY: eco-src eco-patch-sums

# Included before any target, this file must not become the default goal
ECO_DEFAULT_GOAL := $(.DEFAULT_GOAL)

# PATCHED SOURCE

ECO_SRC = build/eco/src
ECO_STAMP = build/eco/src.stamp
ECO_SUMS = build/eco/patches.sum
ECO_PATCHES = eco/rtl.patch eco/model.patch eco/bench.patch
# Tracked files that exist (all files where there is no git), NUL-separated
ECO_LIST_TRACKED = { git ls-files -z 2>/dev/null || find . -path ./build -prune -o -path ./.git -prune -o -type f -printf '%P\0'; } \
	| grep -zv '^build/' | xargs -0 -r sh -c 'for file; do [ -f "$$file" ] && printf "%s\000" "$$file"; done; true' sh

eco-src: $(ECO_STAMP)

# The sums file holds the content sums of the patches and of every tracked
# file, and is rewritten only when one of them changes. The copy therefore
# follows content and not dates: a file written again with the same bytes
# remakes nothing, while a patch or file that is added, removed or edited
# remakes the copy.
$(ECO_SUMS): eco-patch-sums
	@mkdir -p $(@D)
	@{ sha256sum $(ECO_PATCHES) && $(ECO_LIST_TRACKED) | xargs -0 -r sha256sum; } > $@.new || { rm -f $@.new; exit 1; }
	@[ $$(grep -c . $@.new) -gt 100 ] || { echo "$@: too few files listed"; rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

eco-patch-sums:

# The copy is made beside the old one and takes its place only once every
# patch has applied and its vectors pass their check, so a failure leaves no
# copy and no stamp. The patched model changes the expected reports of
# existing cases, so the copy's vectors are written again from it before the
# check, and the files that changed are listed.
$(ECO_STAMP): $(ECO_SUMS)
	rm -rf $(ECO_SRC) $(ECO_SRC).new $@
	mkdir -p $(ECO_SRC).new
	$(ECO_LIST_TRACKED) | tar --null -T - -cf - | tar -xf - -C $(ECO_SRC).new
	for patch_file in $(ECO_PATCHES); do \
		patch -d $(ECO_SRC).new -p1 --fuzz=0 --no-backup-if-mismatch --forward < $$patch_file || exit 1; \
	done
	mkdir -p $(ECO_SRC).new/build
	cd $(ECO_SRC).new && python3 model/make_cases.py > /dev/null && python3 model/make_tracker_cases.py > /dev/null
	diff -rq tests/cases $(ECO_SRC).new/tests/cases | sed -n "s#^Files \([^ ]*\) and .*#vectors changed: \1#p"
	$(MAKE) -C $(ECO_SRC).new cases-check > $(ECO_SRC).new/build/cases_check.log 2>&1 \
		|| { tail -20 $(ECO_SRC).new/build/cases_check.log; exit 1; }
	mv $(ECO_SRC).new $(ECO_SRC)
	cp $(ECO_SUMS) $@

-include tools/eco.mk

.DEFAULT_GOAL := $(ECO_DEFAULT_GOAL)

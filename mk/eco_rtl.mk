# ECO revisions of the RTL, synthesized with the base flow
# use with the main makefile: make -f Makefile -f mk/eco_rtl.mk eco-synth

ECO_BASE_STAT ?= $(REPORTS)/synth_stat.txt

eco_rtl_files = $(patsubst rtl/%,build/$(1)/rtl/%,$(RTL_FILES))
eco_cells = $(shell awk '/ cells$$/ {print $$1; exit}' $(1))

$(REPORTS)/synth_stat.txt: | $(SYNTH)

# patched copies, ECO 2 on top of ECO 1
build/eco1/rtl/.patched: $(RTL_FILES) eco/eco1_rtl.patch
	rm -rf build/eco1/rtl
	mkdir -p build/eco1
	cp -r rtl build/eco1/rtl
	patch -s -d build/eco1 -p1 < eco/eco1_rtl.patch
	touch $@

build/eco2/rtl/.patched: build/eco1/rtl/.patched eco/eco2_rtl.patch
	rm -rf build/eco2/rtl
	mkdir -p build/eco2
	cp -r build/eco1/rtl build/eco2/rtl
	rm build/eco2/rtl/.patched
	patch -s -d build/eco2 -p1 < eco/eco2_rtl.patch
	touch $@

# synthesis with the base script and settings
build/%/synth/synth_stat.txt: build/%/rtl/.patched flow/synth.tcl flow/config.tcl | $(VIEWS)
	mkdir -p build/$*/synth
	SYNTH_DIR=build/$*/synth REPORT_DIR=build/$*/synth NUM_TRACKS=$(NUM_TRACKS) \
	  RTL_FILES="$(call eco_rtl_files,$*)" yosys -c flow/synth.tcl > build/$*/synth/synth.log 2>&1 \
	  || { tail -40 build/$*/synth/synth.log; exit 1; }

eco-synth: build/eco1/synth/synth_stat.txt build/eco2/synth/synth_stat.txt $(ECO_BASE_STAT)
	@base=$(call eco_cells,$(ECO_BASE_STAT)); \
	eco1=$(call eco_cells,build/eco1/synth/synth_stat.txt); \
	eco2=$(call eco_cells,build/eco2/synth/synth_stat.txt); \
	printf '%-10s %8s %8s\n' revision cells added; \
	printf '%-10s %8s %8s\n' base $$base -; \
	printf '%-10s %8s %8s\n' eco1 $$eco1 $$((eco1 - base)); \
	printf '%-10s %8s %8s\n' eco2 $$eco2 $$((eco2 - eco1))

.PHONY: eco-synth

# Lemon-IPF build: seven-layer platform, synthesis, layout, checks and sign-off

THREADS ?= 4
EXPANSION_ENTRIES ?= 7

TOP := lemon_ipf
BUILD := build
STAMPS := $(BUILD)/stamps
PLATFORM_DIR := $(BUILD)/platform
LAYOUT := $(BUILD)/layout
KIT := $(FLOW_HOME)/platforms/asap7
CONFIG := signoff/$(TOP).toml
ECO1_CONFIG := signoff/$(TOP)_eco1.toml
SDC := constraints/$(TOP).sdc
DESIGN_JSON ?= design.json
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2> /dev/null)

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk

# Macro masters of a layout
# One list for each layout feeds synthesis, the layout scripts, the checks and the hand-off.
# The low-power derivative's targets set their own.
MACRO_MASTERS := fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64
LP_MACRO_MASTERS := fakeram_256x64 fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64
export MACRO_MASTERS

# The layout scripts find their folders here
export BUILD_DIR := $(BUILD)
export PLATFORM_DIR
export THREADS
export LAYOUT_VARIANT

# Synthesis and the layout stages run at a thread count of their own, whatever THREADS says,
# so that every build of a layout gives the same database and the recorded checksums hold.
# Detailed routing and the ECO stages have ROUTE_THREADS.
LAYOUT_THREADS := 8
LAYOUT_STAMPS = $(addprefix $(STAMPS)/,synth.done floorplan.done place.done cts.done finish.done eco1-synth.done \
	eco2-synth.done 1ghz-synth.done 1ghz-floorplan.done 1ghz-place.done 1ghz-cts.done 1ghz-finish.done \
	base2-floorplan.done base2-place.done base2-cts.done base2-finish.done eco3-synth.done lp-synth.done \
	lp-floorplan.done lp-place.done lp-cts.done lp-finish.done)

# build may be a link into the cache, whose folder may not exist on a new machine
$(shell test -L $(BUILD) && mkdir -p "$$(readlink $(BUILD))")

.PHONY: images-1ghz images-base2 images-eco3 eco1-source eco1-synth eco1-layout handoff-eco2 handoff-readback-eco2 ci-bench-eco2 all platform synth floorplan place ci-flow equivalence early check-floorplan bench picture images \
	ci-bench-eco1 ci-bench-1ghz handoff-1ghz handoff-readback-1ghz cts route eco finish hold-report worst-paths handoff handoff-readback handoff-selftest handoff-eco1 handoff-readback-eco1 \
	release signoff ci ci-bench tools-check clean FORCE

all: place

# Content stamps
# A stage runs again only when the content of its inputs changes, whatever the dates
# say. Its .inputs file holds the hashes of its input files and its settings, and is
# written anew on every call but keeps its date while its content stays the same.
# Arguments: stage, input files, settings, stages that must be done first.
define stamp
$(STAMPS)/$(1).inputs: FORCE | $(4)
	@mkdir -p $(STAMPS)
	@{ sha256sum $(2) && echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# Seven-layer platform
PLATFORM_FILES := $(PLATFORM_DIR)/asap7_tech_m1m7.lef $(PLATFORM_DIR)/make_tracks.tcl $(PLATFORM_DIR)/setRC.tcl
$(eval $(call stamp,platform,flow/stack.tcl $(KIT)/lef/asap7_tech_1x_201209.lef $(KIT)/setRC.tcl \
	$(KIT)/openRoad/make_tracks.tcl $(KIT)/KLayout/asap7.lyt,$(realpath $(BUILD)) $(MACRO_MASTERS)))

$(STAMPS)/platform.done: $(STAMPS)/platform.inputs
	rm -rf $(PLATFORM_DIR)
	tclsh flow/stack.tcl $(PLATFORM_DIR)
	touch $@

platform: $(STAMPS)/platform.done

# Synthesis
$(eval $(call stamp,synth,$(RTL) tools/synth.tcl $(SDC) $(PLATFORM_FILES),\
	$(TOP) EXPANSION_ENTRIES=$(EXPANSION_ENTRIES) $(SYNTH_VT) $(TOOL_VERSIONS),$(STAMPS)/platform.done))

$(STAMPS)/synth.done: $(STAMPS)/synth.inputs
	rm -rf $(BUILD)/synth
	mkdir -p $(BUILD)/synth
	$(call synthesize,$(BUILD)/synth) > $(BUILD)/synth/synth.log 2>&1 || { tail -20 $(BUILD)/synth/synth.log; exit 1; }
	grep -h 'FLOW-04[0-2]' $(BUILD)/synth/synth.log | cut -c1-240
	cat $(BUILD)/synth/reports/cells.txt
	touch $@

synth: $(STAMPS)/synth.done

# Layout stages
# Each reads the database of the stage before and writes its own under build/layout.
SHARED_LAYOUT := flow/settings.tcl $(LAYOUT_HOOKS) $(wildcard flow/scan.tcl flow/pdn.tcl)

$(eval $(call stamp,floorplan,flow/floorplan.tcl $(SHARED_LAYOUT) $(SDC) $(PLATFORM_FILES) $(BUILD)/synth/$(TOP).v,\
	$(TOOL_VERSIONS),$(STAMPS)/synth.done))

$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.inputs
	mkdir -p $(LAYOUT)
	$(call layout_stage,flow/floorplan.tcl) > $(LAYOUT)/2_floorplan.log 2>&1 || { tail -30 $(LAYOUT)/2_floorplan.log; exit 1; }
	grep -h '^floorplan:' $(LAYOUT)/2_floorplan.log || true
	touch $@

floorplan: $(STAMPS)/floorplan.done

$(eval $(call stamp,place,flow/place.tcl $(SHARED_LAYOUT) $(SDC) $(PLATFORM_FILES) $(LAYOUT)/2_floorplan.odb,\
	$(TOOL_VERSIONS),$(STAMPS)/floorplan.done))

$(STAMPS)/place.done: $(STAMPS)/place.inputs
	$(call layout_stage,flow/place.tcl) > $(LAYOUT)/3_place.log 2>&1 || { tail -30 $(LAYOUT)/3_place.log; exit 1; }
	grep -h '^place:' $(LAYOUT)/3_place.log || true
	touch $@

place: $(STAMPS)/place.done

# The CI flow ends with the placed design, scan stitched. Its gate fails on an
# unconstrained endpoint, a constraint that matches nothing, an illegal cell or macro,
# or an unconnected supply. It runs after detailed placement, because cells are not
# legal before it.
$(eval $(call stamp,flow-checks,tools/flow_checks.tcl flow/settings.tcl $(SDC) $(LAYOUT)/3_place.odb,\
	$(TOOL_VERSIONS),$(STAMPS)/place.done))

$(STAMPS)/flow-checks.done: $(STAMPS)/flow-checks.inputs
	$(call flow_checks,$(LAYOUT)/3_place.odb,$(LAYOUT)/3_place.checks.json) > $(LAYOUT)/3_place.checks.log 2>&1 \
		|| { grep -h '^macros:\|ERROR\|run ends' $(LAYOUT)/3_place.checks.log; $(show_checks); exit 1; }
	$(show_checks)
	touch $@

show_checks = python3 -c 'import json, sys; [print("flow check:", c["name"], c["state"], c.get("detail", "")) \
	for c in json.load(open(sys.argv[1]))["checks"]]' $(LAYOUT)/3_place.checks.json

ci-flow: $(STAMPS)/flow-checks.done

# Equivalence of the last netlist of the CI flow with the RTL
equivalence: $(STAMPS)/place.done
	$(call equivalence,$(LAYOUT)/3_place.odb,$(BUILD)/equivalence)

# Constraints and taps on the placed design, the floorplan and scan check, the testbench
early: $(STAMPS)/place.done
	signoff run $(CONFIG) -j $(THREADS) --early $(LAYOUT)/3_place.def

check-floorplan: $(STAMPS)/place.done
	$(call layout_stage,flow/check_floorplan.tcl)

bench:
	signoff run $(CONFIG) -j $(THREADS) --only lock,design,bench --out $(BUILD)/signoff/bench

# Floorplan view of the placed design, drawn by OpenROAD from its DEF
picture: $(STAMPS)/place.done
	QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -exit flow/picture.tcl

# The committed pictures in doc/images, both from the finished layout: the floorplan view
# that the README shows and the routed view. They are cut to 64 colours so that they stay
# small.
images: $(STAMPS)/finish.done
	for view in floorplan routed; do \
		QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(LAYOUT)/final.def PICTURE_PNG=$(LAYOUT)/final_$$view.png PICTURE_VIEW=$$view \
			openroad -threads $(THREADS) -exit flow/picture.tcl > $(LAYOUT)/6_picture_$$view.log 2>&1 \
			|| { tail -20 $(LAYOUT)/6_picture_$$view.log; exit 1; }; \
	done
	convert $(LAYOUT)/final_floorplan.png -colors 64 PNG8:doc/images/lemon_ipf_floorplan.png
	convert $(LAYOUT)/final_routed.png -colors 64 PNG8:doc/images/lemon_ipf_routed.png

# The grade's floorplan picture, drawn the same way from its finished layout
images-1ghz: $(STAMPS)/1ghz-finish.done
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(GHZ_LAYOUT)/final.def PICTURE_PNG=$(GHZ_LAYOUT)/final_floorplan.png \
		PICTURE_VIEW=floorplan openroad -threads $(THREADS) -exit flow/picture.tcl > $(GHZ_LAYOUT)/6_picture.log 2>&1 \
		|| { tail -20 $(GHZ_LAYOUT)/6_picture.log; exit 1; }
	convert $(GHZ_LAYOUT)/final_floorplan.png -colors 64 PNG8:doc/images/lemon_ipf_1ghz_floorplan.png

# The second base's floorplan picture from its finished layout, each spare group circled:
# clusters in yellow, pin channel groups in cyan, ring station groups in magenta
images-base2: $(STAMPS)/base2-finish.done
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BASE2_LAYOUT)/final.def PICTURE_PNG=$(BASE2_LAYOUT)/final_floorplan.png \
		PICTURE_VIEW=floorplan openroad -threads $(THREADS) -exit flow/picture.tcl > $(BASE2_LAYOUT)/6_picture.log 2>&1 \
		|| { tail -20 $(BASE2_LAYOUT)/6_picture.log; exit 1; }
	$(PYTHON) flow/mark_picture.py $(BASE2_LAYOUT)/final.def $(BASE2_LAYOUT)/final_floorplan.png $(BASE2_LAYOUT)/final_spares.png
	convert $(BASE2_LAYOUT)/final_spares.png -colors 64 PNG8:doc/images/lemon_ipf_base2_floorplan.png

# ECO 3's floorplan picture, drawn the same way, with every spare that the ECO uses as a red
# dot
images-eco3: $(STAMPS)/eco3-layout.done
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO3_LAYOUT)/final.def PICTURE_PNG=$(ECO3_LAYOUT)/final_floorplan.png \
		PICTURE_VIEW=floorplan openroad -threads $(THREADS) -exit flow/picture.tcl > $(ECO3_LAYOUT)/6_picture.log 2>&1 \
		|| { tail -20 $(ECO3_LAYOUT)/6_picture.log; exit 1; }
	$(PYTHON) flow/mark_picture.py --used $(SPARE_MAP) $(ECO3_LAYOUT)/final.def $(ECO3_LAYOUT)/final_floorplan.png \
		$(ECO3_LAYOUT)/final_spares.png
	convert $(ECO3_LAYOUT)/final_spares.png -colors 64 PNG8:doc/images/lemon_ipf_eco3_floorplan.png

# The derivative's floorplan picture, drawn the same way, its spare groups circled as for the
# second base
images-lp: $(STAMPS)/lp-finish.done
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(LP_LAYOUT)/final.def PICTURE_PNG=$(LP_LAYOUT)/final_floorplan.png \
		PICTURE_VIEW=floorplan MACRO_MASTERS="$(LP_MACRO_MASTERS)" openroad -threads $(THREADS) -exit flow/picture.tcl \
		> $(LP_LAYOUT)/6_picture.log 2>&1 || { tail -20 $(LP_LAYOUT)/6_picture.log; exit 1; }
	$(PYTHON) flow/mark_picture.py $(LP_LAYOUT)/final.def $(LP_LAYOUT)/final_floorplan.png $(LP_LAYOUT)/final_spares.png
	convert $(LP_LAYOUT)/final_spares.png -colors 64 PNG8:doc/images/lemon_ipf_lp_floorplan.png

# Later stages
# Detailed routing has a thread count of its own, pinned so that runs repeat.
ROUTE_THREADS ?= 8

$(eval $(call stamp,cts,flow/cts.tcl $(SHARED_LAYOUT) $(SDC) $(PLATFORM_FILES) $(LAYOUT)/3_place.odb,\
	$(TOOL_VERSIONS) $(LAYOUT_THREADS),$(STAMPS)/place.done))

$(STAMPS)/cts.done: $(STAMPS)/cts.inputs
	$(call layout_stage,flow/cts.tcl) > $(LAYOUT)/4_cts.log 2>&1 || { tail -30 $(LAYOUT)/4_cts.log; exit 1; }
	grep -h '^cts:' $(LAYOUT)/4_cts.log || true
	touch $@

cts: $(STAMPS)/cts.done

$(eval $(call stamp,route,flow/route.tcl $(SHARED_LAYOUT) $(SDC) $(PLATFORM_FILES) $(LAYOUT)/4_cts.odb,\
	$(TOOL_VERSIONS) $(ROUTE_THREADS),$(STAMPS)/cts.done))

$(STAMPS)/route.done: private override THREADS = $(ROUTE_THREADS)
$(STAMPS)/route.done: $(STAMPS)/route.inputs
	$(call layout_stage,flow/route.tcl) > $(LAYOUT)/5_route.log 2>&1 || { tail -30 $(LAYOUT)/5_route.log; exit 1; }
	grep -h '^route:\|^Violations left' $(LAYOUT)/5_route.log || true
	touch $@

route: $(STAMPS)/route.done

# The ECO round mends what the routed design still misses, and copies it unchanged
# when nothing does.
$(eval $(call stamp,eco,flow/eco.tcl $(SHARED_LAYOUT) $(SDC) $(PLATFORM_FILES) $(LAYOUT)/5_route.odb,\
	$(TOOL_VERSIONS) $(ROUTE_THREADS),$(STAMPS)/route.done))

$(STAMPS)/eco.done: private override THREADS = $(ROUTE_THREADS)
$(STAMPS)/eco.done: $(STAMPS)/eco.inputs
	$(call layout_stage,flow/eco.tcl) > $(LAYOUT)/5_eco.log 2>&1 || { tail -30 $(LAYOUT)/5_eco.log; exit 1; }
	grep -h '^eco:' $(LAYOUT)/5_eco.log || true
	touch $@

eco: $(STAMPS)/eco.done

# The final database and DEF come from the finishing script, the GDS from KLayout's
# merge of the DEF with the cells' GDS on the seven-layer technology. The macros have no
# GDS in the kit and stay empty cells. The pictures are drawn by make images, so that a
# change to them does not finish the layout again.
$(eval $(call stamp,finish,flow/finish.tcl $(SHARED_LAYOUT) $(SDC) $(PLATFORM_FILES) \
	$(PLATFORM_DIR)/asap7.lyt $(LAYOUT)/5_eco.odb,$(TOOL_VERSIONS),$(STAMPS)/eco.done))

$(STAMPS)/finish.done: $(STAMPS)/finish.inputs
	$(call layout_stage,flow/finish.tcl) > $(LAYOUT)/6_finish.log 2>&1 || { tail -30 $(LAYOUT)/6_finish.log; exit 1; }
	grep -h '^finish:' $(LAYOUT)/6_finish.log || true
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(TOP) -rd in_def=$(LAYOUT)/final.def \
		-rd in_files="$(foreach flavour,L R SL,$(KIT)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)" \
		-rd seal_file= -rd layer_map= -rd out_file=$(LAYOUT)/final.gds \
		-rd tech_file=$(PLATFORM_DIR)/asap7.lyt -rm $(FLOW_HOME)/util/def2stream.py > $(LAYOUT)/6_gds.log 2>&1 \
		|| { tail -20 $(LAYOUT)/6_gds.log; exit 1; }
	touch $@

finish: $(STAMPS)/finish.done

# ECO 1
# The frozen design's RTL, testbench and model stay as they are. The patches in eco/ are
# applied to a copy of them under build/eco1/source, and build/eco1/design.json names
# the patched files for the sign-off and the checks.
ECO1 := $(BUILD)/eco1
ECO1_SOURCE := $(ECO1)/source
ECO1_PATCHES := $(sort $(wildcard eco/*.patch))
ECO1_RTL := $(patsubst %,$(ECO1_SOURCE)/%,$(RTL))

$(eval $(call stamp,eco1-source,$(ECO1_PATCHES) design.json $(RTL) $(wildcard tb/*.sv model/*),,))

$(STAMPS)/eco1-source.done: $(STAMPS)/eco1-source.inputs
	rm -rf $(ECO1_SOURCE)
	mkdir -p $(ECO1_SOURCE)
	cp -r rtl tb model $(ECO1_SOURCE)/
	for patch in $(ECO1_PATCHES); do patch -p1 -s -d $(ECO1_SOURCE) < $$patch; done
	python3 -c 'import json, sys; \
		design = json.load(open("design.json")); \
		moved = lambda path: sys.argv[1] + "/" + path if path.split("/")[0] in ("rtl", "tb", "model") else path; \
		design["files"] = [moved(path) for path in design["files"]]; \
		design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]; \
		design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]] + [sys.argv[1] + "/tb"]; \
		design["model"] = moved(design["model"]); \
		json.dump(design, open(sys.argv[2], "w"), indent=2)' $(ECO1_SOURCE) $(ECO1)/design.json
	touch $@

eco1-source: $(STAMPS)/eco1-source.done

# Synthesis of the patched RTL: the reference of the ECO's equivalence check
$(eval $(call stamp,eco1-synth,$(ECO1_PATCHES) $(RTL) tools/synth.tcl $(SDC) $(PLATFORM_FILES),\
	$(TOP) EXPANSION_ENTRIES=$(EXPANSION_ENTRIES) $(SYNTH_VT) $(TOOL_VERSIONS),$(STAMPS)/platform.done $(STAMPS)/eco1-source.done))

$(STAMPS)/eco1-synth.done: private RTL = $(ECO1_RTL)
$(STAMPS)/eco1-synth.done: $(STAMPS)/eco1-synth.inputs
	rm -rf $(ECO1)/synth
	mkdir -p $(ECO1)/synth
	$(call synthesize,$(ECO1)/synth) > $(ECO1)/synth/synth.log 2>&1 || { tail -20 $(ECO1)/synth/synth.log; exit 1; }
	cat $(ECO1)/synth/reports/cells.txt
	touch $@

eco1-synth: $(STAMPS)/eco1-synth.done

# The ECO on the routed database of release 1.0, then the GDS of its DEF as for the base
ECO1_LAYOUT := $(ECO1)/layout

$(eval $(call stamp,eco1-layout,flow/eco1.tcl $(SHARED_LAYOUT) $(SDC) $(PLATFORM_FILES) $(PLATFORM_DIR)/asap7.lyt \
	$(LAYOUT)/final.odb $(LAYOUT)/final.spef,$(TOOL_VERSIONS) $(ROUTE_THREADS),$(STAMPS)/finish.done))

$(STAMPS)/eco1-layout.done: private override THREADS = $(ROUTE_THREADS)
$(STAMPS)/eco1-layout.done: $(STAMPS)/eco1-layout.inputs
	rm -rf $(ECO1_LAYOUT)
	mkdir -p $(ECO1_LAYOUT)
	$(call layout_stage,flow/eco1.tcl) > $(ECO1_LAYOUT)/eco1.log 2>&1 || { tail -30 $(ECO1_LAYOUT)/eco1.log; exit 1; }
	grep -h '^eco1:' $(ECO1_LAYOUT)/eco1.log
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(TOP) -rd in_def=$(ECO1_LAYOUT)/final.def \
		-rd in_files="$(foreach flavour,L R SL,$(KIT)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)" \
		-rd seal_file= -rd layer_map= -rd out_file=$(ECO1_LAYOUT)/final.gds \
		-rd tech_file=$(PLATFORM_DIR)/asap7.lyt -rm $(FLOW_HOME)/util/def2stream.py > $(ECO1_LAYOUT)/gds.log 2>&1 \
		|| { tail -20 $(ECO1_LAYOUT)/gds.log; exit 1; }
	touch $@

eco1-layout: $(STAMPS)/eco1-layout.done

# ECO 2
# The reset race of the control crossings, fixed in the RTL. The patches in eco2/ are
# applied after ECO 1's to a copy of the frozen sources under build/eco2/source, and
# build/eco2/design.json names the patched files. Releases 1.0 and 1.1 read nothing of it.
ECO2 := $(BUILD)/eco2
ECO2_SOURCE := $(ECO2)/source
ECO2_PATCHES := $(ECO1_PATCHES) $(sort $(wildcard eco2/*.patch))
# Synthesis reads only the RTL patches, so that a new bench case rebuilds no layout
ECO2_RTL_PATCHES := $(filter %/rtl.patch,$(ECO2_PATCHES))
ECO2_RTL := $(patsubst %,$(ECO2_SOURCE)/%,$(RTL))
ECO2_CONFIG := signoff/$(TOP)_eco2.toml

.PHONY: eco2-source eco2-synth eco2-layout

$(eval $(call stamp,eco2-source,$(ECO2_PATCHES) design.json $(RTL) $(wildcard tb/*.sv model/*),,))

$(STAMPS)/eco2-source.done: $(STAMPS)/eco2-source.inputs
	rm -rf $(ECO2_SOURCE)
	mkdir -p $(ECO2_SOURCE)
	cp -r rtl tb model $(ECO2_SOURCE)/
	for patch in $(ECO2_PATCHES); do patch -p1 -s -d $(ECO2_SOURCE) < $$patch; done
	python3 -c 'import json, sys; \
		design = json.load(open("design.json")); \
		moved = lambda path: sys.argv[1] + "/" + path if path.split("/")[0] in ("rtl", "tb", "model") else path; \
		design["files"] = [moved(path) for path in design["files"]]; \
		design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]; \
		design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]] + [sys.argv[1] + "/tb"]; \
		design["model"] = moved(design["model"]); \
		json.dump(design, open(sys.argv[2], "w"), indent=2)' $(ECO2_SOURCE) $(ECO2)/design.json
	touch $@

eco2-source: $(STAMPS)/eco2-source.done

# Synthesis of the fixed RTL: the reference of the ECO's equivalence check
$(eval $(call stamp,eco2-synth,$(ECO2_RTL_PATCHES) $(RTL) tools/synth.tcl $(SDC) $(PLATFORM_FILES),\
	$(TOP) EXPANSION_ENTRIES=$(EXPANSION_ENTRIES) $(SYNTH_VT) $(TOOL_VERSIONS),$(STAMPS)/platform.done $(STAMPS)/eco2-source.done))

$(STAMPS)/eco2-synth.done: private RTL = $(ECO2_RTL)
$(STAMPS)/eco2-synth.done: $(STAMPS)/eco2-synth.inputs
	rm -rf $(ECO2)/synth
	mkdir -p $(ECO2)/synth
	$(call synthesize,$(ECO2)/synth) > $(ECO2)/synth/synth.log 2>&1 || { tail -20 $(ECO2)/synth/synth.log; exit 1; }
	cat $(ECO2)/synth/reports/cells.txt
	touch $@

eco2-synth: $(STAMPS)/eco2-synth.done

# The ECO on the routed database of release 1.1, then the GDS of its DEF as for the base
ECO2_LAYOUT := $(ECO2)/layout

$(eval $(call stamp,eco2-layout,flow/eco2.tcl $(SHARED_LAYOUT) $(SDC) $(PLATFORM_FILES) $(PLATFORM_DIR)/asap7.lyt \
	$(ECO1_LAYOUT)/final.odb $(ECO1_LAYOUT)/final.spef,$(TOOL_VERSIONS) $(ROUTE_THREADS),$(STAMPS)/eco1-layout.done))

$(STAMPS)/eco2-layout.done: private override THREADS = $(ROUTE_THREADS)
$(STAMPS)/eco2-layout.done: $(STAMPS)/eco2-layout.inputs
	rm -rf $(ECO2_LAYOUT)
	mkdir -p $(ECO2_LAYOUT)
	$(call layout_stage,flow/eco2.tcl) > $(ECO2_LAYOUT)/eco2.log 2>&1 || { tail -30 $(ECO2_LAYOUT)/eco2.log; exit 1; }
	grep -h '^eco2:' $(ECO2_LAYOUT)/eco2.log
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(TOP) -rd in_def=$(ECO2_LAYOUT)/final.def \
		-rd in_files="$(foreach flavour,L R SL,$(KIT)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)" \
		-rd seal_file= -rd layer_map= -rd out_file=$(ECO2_LAYOUT)/final.gds \
		-rd tech_file=$(PLATFORM_DIR)/asap7.lyt -rm $(FLOW_HOME)/util/def2stream.py > $(ECO2_LAYOUT)/gds.log 2>&1 \
		|| { tail -20 $(ECO2_LAYOUT)/gds.log; exit 1; }
	touch $@

eco2-layout: $(STAMPS)/eco2-layout.done

# 1 GHz grade
# Release 1.3's function closed at 1.000 ns as a new layout from synthesis, in the outline
# and pins of release 1.1. The frozen RTL, testbench and model get the ECO 1 and ECO 2
# patches and then the grade's own RTL patches in grade/, in a copy under build/1ghz/source. The grade
# has its own constraints (constraints/1ghz), layout settings (flow/grade_1ghz.tcl, named
# to the layout scripts by LAYOUT_VARIANT) and folders, so releases 1.0 and 1.1 read
# nothing of it.
GHZ := $(BUILD)/1ghz
GHZ_SOURCE := $(GHZ)/source
GHZ_PATCHES := $(sort $(wildcard grade/*.patch))
GHZ_RTL := $(patsubst %,$(GHZ_SOURCE)/%,$(RTL))
GHZ_SDC := constraints/1ghz/lemon_ipf.sdc
GHZ_VARIANT := flow/grade_1ghz.tcl
GHZ_LAYOUT := $(GHZ)/layout
GHZ_CONFIG := signoff/$(TOP)_1ghz.toml
GHZ_SYNTH_VT ?= LVT RVT
GHZ_PERIOD_NS := 1.0

.PHONY: 1ghz-source 1ghz-synth 1ghz-floorplan 1ghz-place 1ghz-cts 1ghz-route 1ghz-eco 1ghz-finish

$(eval $(call stamp,1ghz-source,$(ECO2_PATCHES) $(GHZ_PATCHES) design.json $(RTL) $(wildcard tb/*.sv model/*),$(GHZ_PERIOD_NS),))

$(STAMPS)/1ghz-source.done: $(STAMPS)/1ghz-source.inputs
	rm -rf $(GHZ_SOURCE)
	mkdir -p $(GHZ_SOURCE)
	cp -r rtl tb model $(GHZ_SOURCE)/
	for patch in $(ECO2_PATCHES) $(GHZ_PATCHES); do patch -p1 -s -d $(GHZ_SOURCE) < $$patch; done
	python3 -c 'import json, sys; \
		design = json.load(open("design.json")); \
		moved = lambda path: sys.argv[1] + "/" + path if path.split("/")[0] in ("rtl", "tb", "model") else path; \
		design["files"] = [moved(path) for path in design["files"]]; \
		design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]; \
		design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]] + [sys.argv[1] + "/tb"]; \
		design["model"] = moved(design["model"]); \
		[clock.update(period_ns=float(sys.argv[3]), target_ns=float(sys.argv[3])) for clock in design["clocks"] if clock["port"] == "clk"]; \
		json.dump(design, open(sys.argv[2], "w"), indent=2)' $(GHZ_SOURCE) $(GHZ)/design.json $(GHZ_PERIOD_NS)
	touch $@

1ghz-source: $(STAMPS)/1ghz-source.done

$(eval $(call stamp,1ghz-synth,$(ECO2_RTL_PATCHES) $(GHZ_PATCHES) $(RTL) tools/synth.tcl $(GHZ_SDC) $(PLATFORM_FILES),\
	$(TOP) EXPANSION_ENTRIES=$(EXPANSION_ENTRIES) $(GHZ_SYNTH_VT) $(TOOL_VERSIONS),$(STAMPS)/platform.done $(STAMPS)/1ghz-source.done))

$(STAMPS)/1ghz-synth.done: private RTL = $(GHZ_RTL)
$(STAMPS)/1ghz-synth.done: private SDC = $(GHZ_SDC)
$(STAMPS)/1ghz-synth.done: private SYNTH_VT = $(GHZ_SYNTH_VT)
$(STAMPS)/1ghz-synth.done: $(STAMPS)/1ghz-synth.inputs
	rm -rf $(GHZ)/synth
	mkdir -p $(GHZ)/synth
	$(call synthesize,$(GHZ)/synth) > $(GHZ)/synth/synth.log 2>&1 || { tail -20 $(GHZ)/synth/synth.log; exit 1; }
	cat $(GHZ)/synth/reports/cells.txt
	touch $@

1ghz-synth: $(STAMPS)/1ghz-synth.done

# Layout stages of the grade: stage, script, input, log, stage before, setting in the hash
define ghz_stage
$$(eval $$(call stamp,1ghz-$(1),$(2) $$(SHARED_LAYOUT) $$(GHZ_VARIANT) $$(GHZ_SDC) $$(PLATFORM_FILES) $(3),$$(TOOL_VERSIONS) $(6),$$(STAMPS)/1ghz-$(5).done))

$$(STAMPS)/1ghz-$(1).done: $$(STAMPS)/1ghz-$(1).inputs
	mkdir -p $$(GHZ_LAYOUT)
	LAYOUT_VARIANT=$$(GHZ_VARIANT) $$(call layout_stage,$(2)) > $$(GHZ_LAYOUT)/$(4).log 2>&1 || { tail -30 $$(GHZ_LAYOUT)/$(4).log; exit 1; }
	grep -h '^$(1):\|^Violations left' $$(GHZ_LAYOUT)/$(4).log || true
	touch $$@

1ghz-$(1): $$(STAMPS)/1ghz-$(1).done
endef

$(eval $(call ghz_stage,floorplan,flow/floorplan.tcl,$(GHZ)/synth/$(TOP).v,2_floorplan,synth,))
$(eval $(call ghz_stage,place,flow/place.tcl,$(GHZ_LAYOUT)/2_floorplan.odb,3_place,floorplan,))
$(eval $(call ghz_stage,cts,flow/cts.tcl,$(GHZ_LAYOUT)/3_place.odb,4_cts,place,$(LAYOUT_THREADS)))
$(eval $(call ghz_stage,route,flow/route.tcl,$(GHZ_LAYOUT)/4_cts.odb,5_route,cts,$(ROUTE_THREADS)))
$(eval $(call ghz_stage,eco,flow/eco.tcl,$(GHZ_LAYOUT)/5_route.odb,5_eco,route,$(ROUTE_THREADS)))

$(STAMPS)/1ghz-route.done $(STAMPS)/1ghz-eco.done: private override THREADS = $(ROUTE_THREADS)

# The final views and the GDS, as for the base
$(eval $(call stamp,1ghz-finish,flow/finish.tcl $(SHARED_LAYOUT) $(GHZ_VARIANT) $(GHZ_SDC) $(PLATFORM_FILES) \
	$(PLATFORM_DIR)/asap7.lyt $(GHZ_LAYOUT)/5_eco.odb,$(TOOL_VERSIONS),$(STAMPS)/1ghz-eco.done))

$(STAMPS)/1ghz-finish.done: $(STAMPS)/1ghz-finish.inputs
	LAYOUT_VARIANT=$(GHZ_VARIANT) $(call layout_stage,flow/finish.tcl) > $(GHZ_LAYOUT)/6_finish.log 2>&1 \
		|| { tail -30 $(GHZ_LAYOUT)/6_finish.log; exit 1; }
	grep -h '^finish:' $(GHZ_LAYOUT)/6_finish.log || true
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(TOP) -rd in_def=$(GHZ_LAYOUT)/final.def \
		-rd in_files="$(foreach flavour,L R SL,$(KIT)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)" \
		-rd seal_file= -rd layer_map= -rd out_file=$(GHZ_LAYOUT)/final.gds \
		-rd tech_file=$(PLATFORM_DIR)/asap7.lyt -rm $(FLOW_HOME)/util/def2stream.py > $(GHZ_LAYOUT)/6_gds.log 2>&1 \
		|| { tail -20 $(GHZ_LAYOUT)/6_gds.log; exit 1; }
	touch $@

1ghz-finish: $(STAMPS)/1ghz-finish.done

# Second base
# Release 1.3's function laid out again at 900 MHz from its own synthesis, which is also the
# reference of ECO 2 (one stage feeds both), in release 1.0's outline, macros, pins and
# grid, with spare cells and decap. The settings that differ from release 1.0's stand in
# flow/base2.tcl, named to the layout scripts by LAYOUT_VARIANT, and the stages write under
# build/base2, so releases 1.0 to 1.3 read nothing of it.
BASE2 := $(BUILD)/base2
BASE2_VARIANT := flow/base2.tcl
BASE2_LAYOUT := $(BASE2)/layout
BASE2_CONFIG := signoff/$(TOP)_base2.toml

.PHONY: base2-floorplan base2-place base2-cts base2-route base2-eco base2-finish

# Layout stages of the second base: stage, script, input, log, stage done before, setting
# in the hash
define base2_stage
$$(eval $$(call stamp,base2-$(1),$(2) $$(SHARED_LAYOUT) $$(BASE2_VARIANT) $$(SDC) $$(PLATFORM_FILES) $(3),$$(TOOL_VERSIONS) $(6),$(5)))

$$(STAMPS)/base2-$(1).done: $$(STAMPS)/base2-$(1).inputs
	mkdir -p $$(BASE2_LAYOUT)
	LAYOUT_VARIANT=$$(BASE2_VARIANT) $$(call layout_stage,$(2)) > $$(BASE2_LAYOUT)/$(4).log 2>&1 || { tail -30 $$(BASE2_LAYOUT)/$(4).log; exit 1; }
	grep -h '^$(1):\|^spares:\|^Violations left' $$(BASE2_LAYOUT)/$(4).log | grep -v '^spares: group' || true
	touch $$@

base2-$(1): $$(STAMPS)/base2-$(1).done
endef

$(eval $(call base2_stage,floorplan,flow/floorplan.tcl,$(ECO2)/synth/$(TOP).v,2_floorplan,$(STAMPS)/eco2-synth.done,))
$(eval $(call base2_stage,place,flow/place.tcl,$(BASE2_LAYOUT)/2_floorplan.odb,3_place,$(STAMPS)/base2-floorplan.done,))
$(eval $(call base2_stage,cts,flow/cts.tcl,$(BASE2_LAYOUT)/3_place.odb,4_cts,$(STAMPS)/base2-place.done,$(LAYOUT_THREADS)))
$(eval $(call base2_stage,route,flow/route.tcl,$(BASE2_LAYOUT)/4_cts.odb,5_route,$(STAMPS)/base2-cts.done,$(ROUTE_THREADS)))
$(eval $(call base2_stage,eco,flow/eco.tcl,$(BASE2_LAYOUT)/5_route.odb,5_eco,$(STAMPS)/base2-route.done,$(ROUTE_THREADS)))

$(STAMPS)/base2-route.done $(STAMPS)/base2-eco.done: private override THREADS = $(ROUTE_THREADS)

# The final views and the GDS, as for the base
$(eval $(call stamp,base2-finish,flow/finish.tcl $(SHARED_LAYOUT) $(BASE2_VARIANT) $(SDC) $(PLATFORM_FILES) \
	$(PLATFORM_DIR)/asap7.lyt $(BASE2_LAYOUT)/5_eco.odb,$(TOOL_VERSIONS),$(STAMPS)/base2-eco.done))

$(STAMPS)/base2-finish.done: $(STAMPS)/base2-finish.inputs
	LAYOUT_VARIANT=$(BASE2_VARIANT) $(call layout_stage,flow/finish.tcl) > $(BASE2_LAYOUT)/6_finish.log 2>&1 \
		|| { tail -30 $(BASE2_LAYOUT)/6_finish.log; exit 1; }
	grep -h '^finish:' $(BASE2_LAYOUT)/6_finish.log || true
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(TOP) -rd in_def=$(BASE2_LAYOUT)/final.def \
		-rd in_files="$(foreach flavour,L R SL,$(KIT)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)" \
		-rd seal_file= -rd layer_map= -rd out_file=$(BASE2_LAYOUT)/final.gds \
		-rd tech_file=$(PLATFORM_DIR)/asap7.lyt -rm $(FLOW_HOME)/util/def2stream.py > $(BASE2_LAYOUT)/6_gds.log 2>&1 \
		|| { tail -20 $(BASE2_LAYOUT)/6_gds.log; exit 1; }
	touch $@

base2-finish: $(STAMPS)/base2-finish.done

# ECO 3
# A write-back disable bit in station 3's CTRL, as a metal-only change of the second
# base's routed layout that rewires its spares. The patches in eco3/ are applied after ECO
# 1's and ECO 2's to a copy of the frozen sources under build/eco3/source, and
# build/eco3/design.json names the patched files. The synthesis of the patched RTL is the
# reference of the ECO's equivalence check only; the layout is the second base's, patched.
ECO3 := $(BUILD)/eco3
ECO3_SOURCE := $(ECO3)/source
ECO3_PATCHES := $(ECO2_PATCHES) $(sort $(wildcard eco3/*.patch))
ECO3_RTL_PATCHES := $(filter %/rtl.patch,$(ECO3_PATCHES))
ECO3_RTL := $(patsubst %,$(ECO3_SOURCE)/%,$(RTL))
ECO3_CONFIG := signoff/$(TOP)_eco3.toml

.PHONY: eco3-source eco3-synth ci-bench-eco3

$(eval $(call stamp,eco3-source,$(ECO3_PATCHES) design.json $(RTL) $(wildcard tb/*.sv model/*),,))

$(STAMPS)/eco3-source.done: $(STAMPS)/eco3-source.inputs
	rm -rf $(ECO3_SOURCE)
	mkdir -p $(ECO3_SOURCE)
	cp -r rtl tb model $(ECO3_SOURCE)/
	for patch in $(ECO3_PATCHES); do patch -p1 -s -d $(ECO3_SOURCE) < $$patch; done
	python3 -c 'import json, sys; \
		design = json.load(open("design.json")); \
		moved = lambda path: sys.argv[1] + "/" + path if path.split("/")[0] in ("rtl", "tb", "model") else path; \
		design["files"] = [moved(path) for path in design["files"]]; \
		design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]; \
		design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]] + [sys.argv[1] + "/tb"]; \
		design["model"] = moved(design["model"]); \
		json.dump(design, open(sys.argv[2], "w"), indent=2)' $(ECO3_SOURCE) $(ECO3)/design.json
	touch $@

eco3-source: $(STAMPS)/eco3-source.done

# Synthesis of the patched RTL at 900 MHz: the reference of the ECO's equivalence check
$(eval $(call stamp,eco3-synth,$(ECO3_RTL_PATCHES) $(RTL) tools/synth.tcl $(SDC) $(PLATFORM_FILES),\
	$(TOP) EXPANSION_ENTRIES=$(EXPANSION_ENTRIES) $(SYNTH_VT) $(TOOL_VERSIONS),$(STAMPS)/platform.done $(STAMPS)/eco3-source.done))

$(STAMPS)/eco3-synth.done: private RTL = $(ECO3_RTL)
$(STAMPS)/eco3-synth.done: $(STAMPS)/eco3-synth.inputs
	rm -rf $(ECO3)/synth
	mkdir -p $(ECO3)/synth
	$(call synthesize,$(ECO3)/synth) > $(ECO3)/synth/synth.log 2>&1 || { tail -20 $(ECO3)/synth/synth.log; exit 1; }
	cat $(ECO3)/synth/reports/cells.txt
	touch $@

eco3-synth: $(STAMPS)/eco3-synth.done

# The patch on the second base's final database, then the GDS of its DEF as for the base.
# The second base's settings hold (LAYOUT_VARIANT), and the patch writes only under
# build/eco3/layout.
ECO3_LAYOUT := $(ECO3)/layout

$(eval $(call stamp,eco3-layout,flow/eco3.tcl $(SHARED_LAYOUT) $(BASE2_VARIANT) $(SDC) $(PLATFORM_FILES) \
	$(PLATFORM_DIR)/asap7.lyt $(BASE2_LAYOUT)/final.odb $(BASE2_LAYOUT)/final.spef,$(TOOL_VERSIONS) $(ROUTE_THREADS),\
	$(STAMPS)/base2-finish.done))

.PHONY: eco3-layout

$(STAMPS)/eco3-layout.done: private override THREADS = $(ROUTE_THREADS)
$(STAMPS)/eco3-layout.done: $(STAMPS)/eco3-layout.inputs
	rm -rf $(ECO3_LAYOUT)
	mkdir -p $(ECO3_LAYOUT)
	LAYOUT_VARIANT=$(BASE2_VARIANT) $(call layout_stage,flow/eco3.tcl) > $(ECO3_LAYOUT)/eco3.log 2>&1 \
		|| { tail -30 $(ECO3_LAYOUT)/eco3.log; exit 1; }
	grep -h '^eco3:' $(ECO3_LAYOUT)/eco3.log | grep -v '^eco3: spare '
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(TOP) -rd in_def=$(ECO3_LAYOUT)/final.def \
		-rd in_files="$(foreach flavour,L R SL,$(KIT)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)" \
		-rd seal_file= -rd layer_map= -rd out_file=$(ECO3_LAYOUT)/final.gds \
		-rd tech_file=$(PLATFORM_DIR)/asap7.lyt -rm $(FLOW_HOME)/util/def2stream.py > $(ECO3_LAYOUT)/gds.log 2>&1 \
		|| { tail -20 $(ECO3_LAYOUT)/gds.log; exit 1; }
	touch $@

eco3-layout: $(STAMPS)/eco3-layout.done

# Low-power derivative
# Release 2.1's function with each footprint bank on one 256x64 and one 256x128 macro, laid
# out from its own synthesis in release 2.1's outline, pins and grid, with spares and decap.
# The patches in lp/ apply after ECO 3's to a copy of the frozen sources under
# build/lp/source, with the project's model of the new macro. The settings that differ from
# the second base's stand in flow/lp.tcl, the constraints in constraints/lp, and the stages
# write under build/lp, so no released layout reads anything of it.
LP := $(BUILD)/lp
LP_SOURCE := $(LP)/source
LP_PATCHES := $(ECO3_PATCHES) $(sort $(wildcard lp/*.patch))
LP_RTL_PATCHES := $(filter %/rtl.patch,$(LP_PATCHES))
LP_RTL := $(patsubst %,$(LP_SOURCE)/%,$(RTL:rtl/ipf_sram_1rw_256x64.sv=rtl/ipf_sram_1rw_256x64.sv rtl/ipf_sram_1rw_256x128.sv))
LP_SDC := constraints/lp/lemon_ipf.sdc
LP_VARIANT := flow/lp.tcl
LP_LAYOUT := $(LP)/layout
LP_PLATFORM := $(LP)/platform
LP_CONFIG := signoff/$(TOP)_lp.toml

.PHONY: lp-source lp-synth lp-platform lp-floorplan lp-place lp-cts lp-route lp-eco lp-finish

$(eval $(call stamp,lp-source,$(LP_PATCHES) lp/fakeram_256x128.v design.json $(RTL) $(wildcard tb/*.sv model/*),,))

$(STAMPS)/lp-source.done: $(STAMPS)/lp-source.inputs
	rm -rf $(LP_SOURCE)
	mkdir -p $(LP_SOURCE)
	cp -r rtl tb model $(LP_SOURCE)/
	for patch in $(LP_PATCHES); do patch -p1 -s -d $(LP_SOURCE) < $$patch; done
	cp lp/fakeram_256x128.v $(LP_SOURCE)/model/
	python3 -c 'import json, sys; \
		design = json.load(open("design.json")); \
		moved = lambda path: sys.argv[1] + "/" + path if path.split("/")[0] in ("rtl", "tb", "model") else path; \
		after = lambda paths, old, new: sum([[path, new] if path == old else [path] for path in paths], []); \
		design["files"] = [moved(path) for path in after(design["files"], "rtl/ipf_sram_1rw_256x64.sv", "rtl/ipf_sram_1rw_256x128.sv")]; \
		design["bench"]["files"] = [moved(path) for path in after(design["bench"]["files"], "model/fakeram_256x64.v", "model/fakeram_256x128.v")]; \
		design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]] + [sys.argv[1] + "/tb"]; \
		design["model"] = moved(design["model"]); \
		design["macros"] = after(design["macros"], "fakeram_256x64", "fakeram_256x128"); \
		json.dump(design, open(sys.argv[2], "w"), indent=2)' $(LP_SOURCE) $(LP)/design.json
	touch $@

lp-source: $(STAMPS)/lp-source.done

# The derivative's own platform folder differs from the shared one only in the macro LEFs
# that the GDS merge reads
$(eval $(call stamp,lp-platform,flow/stack.tcl $(KIT)/lef/asap7_tech_1x_201209.lef $(KIT)/setRC.tcl \
	$(KIT)/openRoad/make_tracks.tcl $(KIT)/KLayout/asap7.lyt,$(realpath $(BUILD)) $(LP_MACRO_MASTERS)))

$(STAMPS)/lp-platform.done: $(STAMPS)/lp-platform.inputs
	rm -rf $(LP_PLATFORM)
	MACRO_MASTERS="$(LP_MACRO_MASTERS)" tclsh flow/stack.tcl $(LP_PLATFORM)
	touch $@

lp-platform: $(STAMPS)/lp-platform.done

# Synthesis at 900 MHz: the start of the layout and the reference of its equivalence check
$(eval $(call stamp,lp-synth,$(LP_RTL_PATCHES) $(RTL) tools/synth.tcl $(LP_SDC) $(PLATFORM_FILES),\
	$(TOP) EXPANSION_ENTRIES=$(EXPANSION_ENTRIES) $(SYNTH_VT) $(TOOL_VERSIONS) $(LP_MACRO_MASTERS),\
	$(STAMPS)/platform.done $(STAMPS)/lp-source.done))

$(STAMPS)/lp-synth.done: private RTL = $(LP_RTL)
$(STAMPS)/lp-synth.done: private SDC = $(LP_SDC)
$(STAMPS)/lp-synth.done: export MACRO_MASTERS = $(LP_MACRO_MASTERS)
$(STAMPS)/lp-synth.done: $(STAMPS)/lp-synth.inputs
	rm -rf $(LP)/synth
	mkdir -p $(LP)/synth
	$(call synthesize,$(LP)/synth) > $(LP)/synth/synth.log 2>&1 || { tail -20 $(LP)/synth/synth.log; exit 1; }
	cat $(LP)/synth/reports/cells.txt
	touch $@

lp-synth: $(STAMPS)/lp-synth.done

# Layout stages of the derivative: stage, script, input, log, stage done before, setting in
# the hash
define lp_stage
$$(eval $$(call stamp,lp-$(1),$(2) $$(SHARED_LAYOUT) $$(BASE2_VARIANT) $$(LP_VARIANT) $$(LP_SDC) $$(PLATFORM_FILES) $(3),$$(TOOL_VERSIONS) $$(LP_MACRO_MASTERS) $(6),$(5)))

$$(STAMPS)/lp-$(1).done: export MACRO_MASTERS = $$(LP_MACRO_MASTERS)
$$(STAMPS)/lp-$(1).done: $$(STAMPS)/lp-$(1).inputs
	mkdir -p $$(LP_LAYOUT)
	LAYOUT_VARIANT=$$(LP_VARIANT) $$(call layout_stage,$(2)) > $$(LP_LAYOUT)/$(4).log 2>&1 || { tail -30 $$(LP_LAYOUT)/$(4).log; exit 1; }
	grep -h '^$(1):\|^spares:\|^Violations left' $$(LP_LAYOUT)/$(4).log | grep -v '^spares: group' || true
	touch $$@

lp-$(1): $$(STAMPS)/lp-$(1).done
endef

$(eval $(call lp_stage,floorplan,flow/floorplan.tcl,$(LP)/synth/$(TOP).v,2_floorplan,$(STAMPS)/lp-synth.done,))
$(eval $(call lp_stage,place,flow/place.tcl,$(LP_LAYOUT)/2_floorplan.odb,3_place,$(STAMPS)/lp-floorplan.done,))
$(eval $(call lp_stage,cts,flow/cts.tcl,$(LP_LAYOUT)/3_place.odb,4_cts,$(STAMPS)/lp-place.done,$(LAYOUT_THREADS)))
$(eval $(call lp_stage,route,flow/route.tcl,$(LP_LAYOUT)/4_cts.odb,5_route,$(STAMPS)/lp-cts.done,$(ROUTE_THREADS)))
$(eval $(call lp_stage,eco,flow/eco.tcl,$(LP_LAYOUT)/5_route.odb,5_eco,$(STAMPS)/lp-route.done,$(ROUTE_THREADS)))

$(STAMPS)/lp-route.done $(STAMPS)/lp-eco.done: private override THREADS = $(ROUTE_THREADS)

# The final views and the GDS, as for the base, with the derivative's macro LEFs
$(eval $(call stamp,lp-finish,flow/finish.tcl $(SHARED_LAYOUT) $(BASE2_VARIANT) $(LP_VARIANT) $(LP_SDC) $(PLATFORM_FILES) \
	$(LP_PLATFORM)/asap7.lyt $(LP_LAYOUT)/5_eco.odb,$(TOOL_VERSIONS) $(LP_MACRO_MASTERS),$(STAMPS)/lp-eco.done $(STAMPS)/lp-platform.done))

$(STAMPS)/lp-finish.done: export MACRO_MASTERS = $(LP_MACRO_MASTERS)
$(STAMPS)/lp-finish.done: $(STAMPS)/lp-finish.inputs
	LAYOUT_VARIANT=$(LP_VARIANT) $(call layout_stage,flow/finish.tcl) > $(LP_LAYOUT)/6_finish.log 2>&1 \
		|| { tail -30 $(LP_LAYOUT)/6_finish.log; exit 1; }
	grep -h '^finish:' $(LP_LAYOUT)/6_finish.log || true
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(TOP) -rd in_def=$(LP_LAYOUT)/final.def \
		-rd in_files="$(foreach flavour,L R SL,$(KIT)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)" \
		-rd seal_file= -rd layer_map= -rd out_file=$(LP_LAYOUT)/final.gds \
		-rd tech_file=$(LP_PLATFORM)/asap7.lyt -rm $(FLOW_HOME)/util/def2stream.py > $(LP_LAYOUT)/6_gds.log 2>&1 \
		|| { tail -20 $(LP_LAYOUT)/6_gds.log; exit 1; }
	touch $@

lp-finish: $(STAMPS)/lp-finish.done

$(LAYOUT_STAMPS): private override THREADS = $(LAYOUT_THREADS)

# Hold cells of the finished layout by the paths they fix
hold-report: $(STAMPS)/finish.done
	$(call layout_stage,flow/report_hold_cells.tcl) > $(LAYOUT)/hold_cells.log 2>&1 || { tail -20 $(LAYOUT)/hold_cells.log; exit 1; }
	grep -h '^hold: ' $(LAYOUT)/hold_cells.log

# Five worst setup paths at SS and hold paths at FF of the finished layout, on the hand-off
# SPEF once it exists
worst-paths: $(STAMPS)/finish.done
	for corner in SS FF; do \
		spef=$(BUILD)/handoff/$(TOP)_$$corner.spef; [ -f $$spef ] || spef=$(LAYOUT)/final.spef; \
		PATHS_CORNER=$$corner PATHS_SPEF=$$spef $(call layout_stage,flow/report_worst_paths.tcl) \
			> $(LAYOUT)/worst_paths_$$corner.log 2>&1 || { tail -20 $(LAYOUT)/worst_paths_$$corner.log; exit 1; }; \
		grep -h '^read.*spef' $(LAYOUT)/worst_paths_$$corner.log; \
	done
	grep -h '^paths: ' $(LAYOUT)/worst_paths_SS.log $(LAYOUT)/worst_paths_FF.log

# Hand-off views
# GDS, routed DEF, abstract, netlist, pin list and the seven-layer platform, and for each
# corner the Liberty model, the SPEF and the constraints of both modes. The parasitics
# come from OpenROAD's extractor, as the sign-off's do. Each corner's model and each
# mode's constraints are written in a session of their own. The models take the flow
# constraints without their driving cells.
HANDOFF ?= $(BUILD)/handoff
HANDOFF_LOGS = $(HANDOFF)_logs
HANDOFF_LAYOUT ?= $(LAYOUT)
HANDOFF_CORNERS := SS FF
HANDOFF_MODES := func shift
MODEL_SDC := $(HANDOFF_LOGS)/model.sdc
# The flow constraints of the layout and the stage that finishes it. The grade passes its
# own, so that no stage of release 1.0 is built with them.
HANDOFF_SDC ?= $(SDC)
HANDOFF_AFTER ?= $(STAMPS)/finish.done

handoff: $(HANDOFF_AFTER)
	rm -rf $(HANDOFF) $(HANDOFF_LOGS)
	mkdir -p $(HANDOFF)/sdc $(HANDOFF)/platform $(HANDOFF_LOGS)
	cp $(HANDOFF_LAYOUT)/final.gds $(HANDOFF)/$(TOP).gds
	cp $(HANDOFF_LAYOUT)/final.def $(HANDOFF)/$(TOP).def
	cp $(HANDOFF_LAYOUT)/final.v $(HANDOFF)/$(TOP).v
	cp flow/stack.tcl $(HANDOFF)/stack.tcl
	cp $(PLATFORM_FILES) $(PLATFORM_DIR)/asap7.lyt $(HANDOFF)/platform/
	grep -v '^ *set_driving_cell' $(HANDOFF_SDC) > $(MODEL_SDC)
	HANDOFF_DIR=$(HANDOFF) HANDOFF_LAYOUT_DIR=$(HANDOFF_LAYOUT) HANDOFF_STEP=parasitics openroad -threads $(THREADS) -exit flow/handoff.tcl \
		> $(HANDOFF_LOGS)/parasitics.log 2>&1 || { tail -20 $(HANDOFF_LOGS)/parasitics.log; exit 1; }
	HANDOFF_DIR=$(HANDOFF) HANDOFF_LAYOUT_DIR=$(HANDOFF_LAYOUT) HANDOFF_STEP=abstract $(call layout_stage,flow/handoff.tcl) > $(HANDOFF_LOGS)/abstract.log 2>&1 \
		|| { tail -20 $(HANDOFF_LOGS)/abstract.log; exit 1; }
	for corner in $(HANDOFF_CORNERS); do \
		HANDOFF_DIR=$(HANDOFF) HANDOFF_LAYOUT_DIR=$(HANDOFF_LAYOUT) HANDOFF_STEP=model HANDOFF_CORNER=$$corner HANDOFF_MODEL_SDC=$(MODEL_SDC) \
			$(call layout_stage,flow/handoff.tcl) > $(HANDOFF_LOGS)/model_$$corner.log 2>&1 \
			|| { tail -20 $(HANDOFF_LOGS)/model_$$corner.log; exit 1; }; \
		for mode in $(HANDOFF_MODES); do \
			HANDOFF_DIR=$(HANDOFF) HANDOFF_LAYOUT_DIR=$(HANDOFF_LAYOUT) HANDOFF_STEP=constraints HANDOFF_CORNER=$$corner HANDOFF_MODE=$$mode \
				$(call layout_stage,flow/handoff.tcl) > $(HANDOFF_LOGS)/$${mode}_$$corner.log 2>&1 \
				|| { tail -20 $(HANDOFF_LOGS)/$${mode}_$$corner.log; exit 1; }; \
		done; \
	done
	grep -h '^handoff:' $(HANDOFF_LOGS)/*.log
	ls $(HANDOFF) $(HANDOFF)/sdc

# Read-back of the hand-off views
# Every view is read again with only the hand-off folder and the installed kit. The open
# timer reads the netlist, SPEF and constraints of each mode, and the model in a
# one-instance top, one session each and the two corners side by side. The abstract,
# DEF, GDS and pin list are read by script. Port slacks are set against those of the
# project's functional constraints on the same netlist (the reference part, which alone
# reads a project file) and against the last full sign-off. The report is readback.txt
# in the hand-off folder, and any FAIL line fails the target.
SIGNOFF_TIMING ?= $(BUILD)/signoff/$(TOP)/timing
READBACK := $(HANDOFF)/readback
READBACK_REFERENCE_SDC ?= constraints/func.sdc

handoff-readback:
	rm -rf $(READBACK)
	mkdir -p $(READBACK)
	@status=0; \
	for corner in $(HANDOFF_CORNERS); do \
		for part in $(HANDOFF_MODES) model reference; do \
			HANDOFF_DIR=$(HANDOFF) READBACK_DIR=$(READBACK) READBACK_CORNER=$$corner READBACK_PART=$$part \
				READBACK_REFERENCE_SDC=$(READBACK_REFERENCE_SDC) \
				$(CHECK_TIMEOUT) sta -no_splash -exit flow/handoff_readback.tcl > $(READBACK)/$${part}_$$corner.log 2>&1 \
				|| echo "readback: $$part $$corner: FAIL, the timer stopped (see $${part}_$$corner.log)"; \
			grep -h '^readback:' $(READBACK)/$${part}_$$corner.log || true; \
		done > $(READBACK)/timing_$$corner.txt & \
	done; \
	wait; \
	cat $(foreach corner,$(HANDOFF_CORNERS),$(READBACK)/timing_$(corner).txt) > $(READBACK)/timing.txt; \
	$(PYTHON) checks/handoff_views.py $(HANDOFF) $(SIGNOFF_TIMING) > $(READBACK)/views.txt 2>&1 || status=1; \
	$(PYTHON) checks/gds_layers.py $(HANDOFF)/$(TOP).gds > $(READBACK)/gds_layers.txt 2>&1 || status=1; \
	cat $(READBACK)/timing.txt $(READBACK)/views.txt $(READBACK)/gds_layers.txt > $(HANDOFF)/readback.txt; \
	cat $(HANDOFF)/readback.txt; \
	if grep -q 'FAIL' $(HANDOFF)/readback.txt || [ $$status != 0 ]; then \
		echo "readback: FAIL"; exit 1; \
	fi; \
	echo "readback: PASS"

# Each part of the read-back must fail on a hand-off folder with one faulty view, written
# by tests/cases/handoff_cases.py from a good folder that has been read back
HANDOFF_CASES := $(BUILD)/handoff_cases

expect_readback_fault = if $(1) > $(HANDOFF_CASES)/$(2).log 2>&1; then \
		echo "handoff selftest: $(2) passed its faulty view"; exit 1; \
	elif grep -q '$(3)' $(HANDOFF_CASES)/$(2).log; then \
		grep -h '$(3)' $(HANDOFF_CASES)/$(2).log | cut -c1-200; echo "handoff selftest: $(2) fails on its faulty view"; \
	else \
		tail -5 $(HANDOFF_CASES)/$(2).log; echo "handoff selftest: $(2) did not run on its faulty view"; exit 1; \
	fi

readback_part = HANDOFF_DIR=$(HANDOFF_CASES)/$(1) READBACK_DIR=$(HANDOFF_CASES)/$(1)/readback READBACK_CORNER=SS \
	READBACK_PART=$(2) $(CHECK_TIMEOUT) sta -no_splash -exit flow/handoff_readback.tcl
readback_views = $(PYTHON) checks/handoff_views.py $(HANDOFF_CASES)/$(1) $(SIGNOFF_TIMING)

handoff-selftest:
	rm -rf $(HANDOFF_CASES)
	$(PYTHON) tests/cases/handoff_cases.py $(HANDOFF) $(HANDOFF_CASES)
	@$(call expect_readback_fault,{ $(call readback_part,liberty,model) && $(call readback_views,liberty); },liberty,liberty SS: FAIL.*pf_valid\[1\])
	@$(call expect_readback_fault,$(call readback_views,abstract),abstract,abstract: FAIL.*pf_ready\[0\] on M6)
	@$(call expect_readback_fault,$(call readback_views,pins),pins,pin list: FAIL. south edge)
	@$(call expect_readback_fault,$(call readback_views,gds),gds,gds: FAIL)
	@$(call expect_readback_fault,$(PYTHON) checks/gds_layers.py $(HANDOFF_CASES)/gds/$(TOP).gds,gds-layers,gds: FAIL)
	@$(call expect_readback_fault,$(call readback_part,sdc,func),sdc,func SS: FAIL.*$(TOP)_func_SS.sdc)
	@$(call expect_readback_fault,$(call readback_part,spef,func),spef,func SS: FAIL.*pf_valid\[0\])

# Hand-off views of ECO 1's layout, read back against its own sign-off
ECO1_HANDOFF := $(ECO1)/handoff

handoff-eco1: $(STAMPS)/eco1-layout.done
	$(MAKE) --no-print-directory handoff HANDOFF_LAYOUT=$(ECO1_LAYOUT) HANDOFF=$(ECO1_HANDOFF)

handoff-readback-eco1:
	$(MAKE) --no-print-directory handoff-readback HANDOFF=$(ECO1_HANDOFF) SIGNOFF_TIMING=$(BUILD)/signoff/$(TOP)_eco1/timing

# Hand-off views of ECO 2's layout, read back against its own sign-off
ECO2_HANDOFF := $(ECO2)/handoff

handoff-eco2: $(STAMPS)/eco2-layout.done
	$(MAKE) --no-print-directory handoff HANDOFF_LAYOUT=$(ECO2_LAYOUT) HANDOFF=$(ECO2_HANDOFF)

handoff-readback-eco2:
	$(MAKE) --no-print-directory handoff-readback HANDOFF=$(ECO2_HANDOFF) SIGNOFF_TIMING=$(BUILD)/signoff/$(TOP)_eco2/timing

# Hand-off views of the 1 GHz grade, with its own constraints, read back against its own
# sign-off; make release then compares its abstract with release 1.1's
GHZ_HANDOFF := $(GHZ)/handoff

handoff-1ghz: $(STAMPS)/1ghz-finish.done
	$(MAKE) --no-print-directory handoff HANDOFF_LAYOUT=$(GHZ_LAYOUT) HANDOFF=$(GHZ_HANDOFF) HANDOFF_SDC=$(GHZ_SDC) \
		HANDOFF_AFTER= LAYOUT_VARIANT=$(GHZ_VARIANT)

handoff-readback-1ghz:
	$(MAKE) --no-print-directory handoff-readback HANDOFF=$(GHZ_HANDOFF) SIGNOFF_TIMING=$(BUILD)/signoff/$(TOP)_1ghz/timing \
		READBACK_REFERENCE_SDC=constraints/1ghz/func.sdc READBACK_CLK_PERIOD_PS=1000

# Hand-off views of the second base, read back against its own sign-off; make release then
# compares its abstract with release 1.1's
BASE2_HANDOFF := $(BASE2)/handoff

handoff-base2: $(STAMPS)/base2-finish.done
	$(MAKE) --no-print-directory handoff HANDOFF_LAYOUT=$(BASE2_LAYOUT) HANDOFF=$(BASE2_HANDOFF) HANDOFF_AFTER= \
		LAYOUT_VARIANT=$(BASE2_VARIANT)

handoff-readback-base2:
	$(MAKE) --no-print-directory handoff-readback HANDOFF=$(BASE2_HANDOFF) SIGNOFF_TIMING=$(BUILD)/signoff/$(TOP)_base2/timing

# Hand-off views of ECO 3's layout, read back against its own sign-off; make release then
# compares its abstract with release 1.1's
ECO3_HANDOFF := $(ECO3)/handoff

handoff-eco3: $(STAMPS)/eco3-layout.done
	$(MAKE) --no-print-directory handoff HANDOFF_LAYOUT=$(ECO3_LAYOUT) HANDOFF=$(ECO3_HANDOFF) HANDOFF_AFTER= \
		LAYOUT_VARIANT=$(BASE2_VARIANT)

handoff-readback-eco3:
	$(MAKE) --no-print-directory handoff-readback HANDOFF=$(ECO3_HANDOFF) SIGNOFF_TIMING=$(BUILD)/signoff/$(TOP)_eco3/timing

# Hand-off views of the derivative, with its own constraints, macro masters and platform
# folder, read back against its own sign-off; make release then compares its abstract with
# release 1.1's
LP_HANDOFF := $(LP)/handoff

handoff-lp: $(STAMPS)/lp-finish.done
	$(MAKE) --no-print-directory handoff HANDOFF_LAYOUT=$(LP_LAYOUT) HANDOFF=$(LP_HANDOFF) HANDOFF_SDC=$(LP_SDC) \
		HANDOFF_AFTER= LAYOUT_VARIANT=$(LP_VARIANT) PLATFORM_DIR=$(LP_PLATFORM) MACRO_MASTERS="$(LP_MACRO_MASTERS)"

handoff-readback-lp:
	$(MAKE) --no-print-directory handoff-readback HANDOFF=$(LP_HANDOFF) SIGNOFF_TIMING=$(BUILD)/signoff/$(TOP)_lp/timing \
		READBACK_REFERENCE_SDC=constraints/lp/func.sdc MACRO_MASTERS="$(LP_MACRO_MASTERS)"

# Release 3.0
# Every layout is built first, at the pinned thread counts of synthesis and layout, so that
# each recorded checksum holds. The whole sign-off of each configuration then runs with the
# release bars. The configurations of a sign-off stream (separated by commas) run one after
# another, and the streams side by side, each at RELEASE_SIGNOFF_THREADS. A follower takes
# each configuration as its sign-off ends and runs its own checks, its hand-off views and
# their read-back against that sign-off. The abstracts of the layouts in release 1.1's
# outline are compared with release 1.1's at the end. Every part runs whatever the others'
# verdicts, and each part's verdict and time are in build/release/summary. A sign-off took
# 33.4 minutes and 13.6 GB at 4 threads and 25.9 minutes and 23 GB at 8 (runs record 42), so
# two streams at 4 threads finish the seven sooner than one at 8 and fit the machine's
# 15 cores and 47 GB beside the follower's 4 threads.
RELEASE_CONFIGS := base eco1 eco2 1ghz base2 eco3 lp
RELEASE_STREAMS ?= base,eco1,eco2,1ghz base2,eco3,lp
RELEASE_SIGNOFF_THREADS ?= 4
RELEASE_FOLLOW_THREADS := 4
RELEASE_DIR := $(BUILD)/release
release_config = $(if $(filter base,$(1)),$(CONFIG),signoff/$(TOP)_$(1).toml)
release_suffix = $(if $(filter base,$(1)),,-$(1))
# Shell lookups of a configuration's sign-off file and target suffix
release_table = $(foreach config,$(RELEASE_CONFIGS),$(config):$(call $(1),$(config)))
release_lookup = $$(echo $(call release_table,$(1)) | tr ' ' '\n' | sed -n "s/^$(2)://p")
RELEASE_LAYOUTS := $(STAMPS)/finish.done $(STAMPS)/synth.done $(STAMPS)/eco1-layout.done $(STAMPS)/eco1-synth.done \
	$(STAMPS)/eco2-layout.done $(STAMPS)/eco2-synth.done $(STAMPS)/1ghz-finish.done $(STAMPS)/base2-finish.done \
	$(STAMPS)/eco3-layout.done $(STAMPS)/eco3-synth.done $(STAMPS)/lp-finish.done $(STAMPS)/lp-synth.done \
	$(STAMPS)/eco1-source.done $(STAMPS)/eco2-source.done $(STAMPS)/1ghz-source.done $(STAMPS)/eco3-source.done \
	$(STAMPS)/lp-source.done $(STAMPS)/lp-platform.done

.PHONY: release-layouts

release-layouts: $(RELEASE_LAYOUTS)

release:
	@rm -rf $(RELEASE_DIR); mkdir -p $(RELEASE_DIR); status=0; \
	note() { echo "release: $$(date -u +%H:%M:%S) $$*" | tee -a $(RELEASE_DIR)/summary; }; \
	note "layouts"; \
	$(MAKE) --no-print-directory release-layouts > $(RELEASE_DIR)/layouts.log 2>&1 \
		|| { status=1; note "layouts FAILED"; tail -30 $(RELEASE_DIR)/layouts.log; }; \
	note "layouts ended; sign-off streams $(RELEASE_STREAMS) at $(RELEASE_SIGNOFF_THREADS) threads each"; \
	streams=""; \
	for stream in $(RELEASE_STREAMS); do \
		( for config in $$(echo $$stream | tr , ' '); do \
			if signoff run $(call release_lookup,release_config,$$config) -j $(RELEASE_SIGNOFF_THREADS) --release \
					$(SIGNOFF_ARGS) > $(RELEASE_DIR)/signoff_$$config.log 2>&1; then \
				echo passed > $(RELEASE_DIR)/signoff_$$config.state; \
			else \
				echo FAILED > $(RELEASE_DIR)/signoff_$$config.state; \
			fi; \
		done ) & streams="$$streams $$!"; \
	done; \
	pending="$(RELEASE_CONFIGS)"; \
	while [ -n "$$(echo $$pending)" ]; do \
		config=""; \
		for candidate in $$pending; do \
			if [ -f $(RELEASE_DIR)/signoff_$$candidate.state ]; then config=$$candidate; break; fi; \
		done; \
		if [ -z "$$config" ]; then sleep 20; continue; fi; \
		pending=$$(echo $$pending | tr ' ' '\n' | { grep -vx "$$config" || true; } | tr '\n' ' '); \
		note "sign-off of $$config $$(cat $(RELEASE_DIR)/signoff_$$config.state): $$(tail -1 $(RELEASE_DIR)/signoff_$$config.log)"; \
		[ "$$(cat $(RELEASE_DIR)/signoff_$$config.state)" = passed ] || status=1; \
		suffix=$(call release_lookup,release_suffix,$$config); \
		for step in own-checks$$suffix handoff$$suffix handoff-readback$$suffix; do \
			if $(MAKE) --no-print-directory $$step THREADS=$(RELEASE_FOLLOW_THREADS) > $(RELEASE_DIR)/$$step.log 2>&1; then \
				note "$$step passed: $$(grep -h ' passed, \| PASS$$\|^readback: PASS' $(RELEASE_DIR)/$$step.log | tail -1)"; \
			else \
				status=1; note "$$step FAILED"; tail -20 $(RELEASE_DIR)/$$step.log; \
			fi; \
		done; \
	done; \
	wait $$streams; \
	for step in check-abstract-eco2 check-abstract check-abstract-base2 check-abstract-eco3 check-abstract-lp; do \
		if $(MAKE) --no-print-directory $$step > $(RELEASE_DIR)/$$step.log 2>&1; then \
			note "$$step passed: $$(tail -1 $(RELEASE_DIR)/$$step.log)"; \
		else \
			status=1; note "$$step FAILED"; tail -20 $(RELEASE_DIR)/$$step.log; \
		fi; \
	done; \
	note "ended with status $$status"; \
	exit $$status

# The whole sign-off of release 1.0, of ECOs 1 and 2, of the 1 GHz grade, of the second base,
# of ECO 3 and of the low-power derivative, each followed by the own checks on its layout;
# every part runs whatever the others' verdicts
signoff: $(RELEASE_LAYOUTS)
	@status=0; \
	for config in $(RELEASE_CONFIGS); do \
		signoff run $(call release_lookup,release_config,$$config) -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
		$(MAKE) --no-print-directory own-checks$(call release_lookup,release_suffix,$$config) || status=1; \
	done; \
	exit $$status

# CI
# The testbench, its mutants and the project lock run beside the flow. The placed design
# then goes through equivalence, the early sign-off, the floorplan check and the own
# checks that need no routing. The second base and the low-power derivative are then
# placed with their spares, and each placed design goes through the early sign-off, the
# floorplan check and the scan shift. A step that cannot run because the flow stopped
# counts as failed.
ci-bench:
	signoff run $(CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci

# The same on the patched RTL of ECO 1
ci-bench-eco1: $(STAMPS)/eco1-source.done
	signoff run $(ECO1_CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci-eco1

# The same on the fixed RTL of ECO 2
ci-bench-eco2: $(STAMPS)/eco2-source.done
	signoff run $(ECO2_CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci-eco2

# The same on release 2.1's RTL with ECO 3's write-back disable bit
ci-bench-eco3: $(STAMPS)/eco3-source.done
	signoff run $(ECO3_CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci-eco3

# The same on the grade's RTL at 1.000 ns
ci-bench-1ghz: $(STAMPS)/1ghz-source.done
	signoff run $(GHZ_CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci-1ghz

# The same on the low-power derivative's RTL, with the 256x128 macro's model
.PHONY: ci-bench-lp

ci-bench-lp: $(STAMPS)/lp-source.done
	signoff run $(LP_CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci-lp

# The second base's placed design with its spares: the early sign-off, the floorplan and
# scan check and the scan shift through every chain
.PHONY: early-base2 check-floorplan-base2 check-scan-base2

early-base2: $(STAMPS)/base2-place.done
	signoff run $(BASE2_CONFIG) -j $(THREADS) --early $(BASE2_LAYOUT)/3_place.def --out $(BUILD)/signoff/early-base2

check-floorplan-base2: $(STAMPS)/base2-place.done
	LAYOUT_VARIANT=$(BASE2_VARIANT) $(call layout_stage,flow/check_floorplan.tcl)

check-scan-base2: $(STAMPS)/base2-place.done
	$(MAKE) --no-print-directory check-scan CHECKS=$(BASE2)/checks_placed SCAN_LAYOUT=$(BASE2_LAYOUT)/3_place.odb

# The same on the derivative's placed design
.PHONY: early-lp check-floorplan-lp check-scan-lp

early-lp: $(STAMPS)/lp-place.done
	signoff run $(LP_CONFIG) -j $(THREADS) --early $(LP_LAYOUT)/3_place.def --out $(BUILD)/signoff/early-lp

check-floorplan-lp: export MACRO_MASTERS = $(LP_MACRO_MASTERS)
check-floorplan-lp: $(STAMPS)/lp-place.done
	LAYOUT_VARIANT=$(LP_VARIANT) $(call layout_stage,flow/check_floorplan.tcl)

check-scan-lp: $(STAMPS)/lp-place.done
	$(MAKE) --no-print-directory check-scan CHECKS=$(LP)/checks_placed SCAN_LAYOUT=$(LP_LAYOUT)/3_place.odb \
		MACRO_MASTERS="$(LP_MACRO_MASTERS)"

ci:
	@mkdir -p $(BUILD)/ci
	@rm -f $(BUILD)/ci/summary
	@passed=0; failed=0; \
	$(MAKE) --no-print-directory ci-bench > $(BUILD)/ci/bench.log 2>&1 & bench_job=$$!; \
	$(MAKE) --no-print-directory ci-bench-eco1 > $(BUILD)/ci/bench_eco1.log 2>&1 & bench_eco1_job=$$!; \
	$(MAKE) --no-print-directory ci-bench-eco2 > $(BUILD)/ci/bench_eco2.log 2>&1 & bench_eco2_job=$$!; \
	$(MAKE) --no-print-directory ci-bench-1ghz > $(BUILD)/ci/bench_1ghz.log 2>&1 & bench_1ghz_job=$$!; \
	$(MAKE) --no-print-directory ci-bench-eco3 > $(BUILD)/ci/bench_eco3.log 2>&1 & bench_eco3_job=$$!; \
	$(MAKE) --no-print-directory ci-bench-lp > $(BUILD)/ci/bench_lp.log 2>&1 & bench_lp_job=$$!; \
	if $(MAKE) --no-print-directory ci-flow; then \
		passed=$$((passed + 1)); echo "ci: ci-flow passed"; flow=1; \
	else \
		failed=$$((failed + 1)); echo "ci: ci-flow FAILED"; flow=0; \
	fi; \
	for step in equivalence early check-floorplan check-feed-points check-slvt check-scan check-reset-x check-macro-clocks \
		check-selftest; do \
		if [ $$flow = 0 ]; then \
			failed=$$((failed + 1)); echo "ci: $$step FAILED (no placed design)"; \
		elif $(MAKE) --no-print-directory $$step; then \
			passed=$$((passed + 1)); echo "ci: $$step passed"; \
		else \
			failed=$$((failed + 1)); echo "ci: $$step FAILED"; \
		fi; \
	done; \
	if $(MAKE) --no-print-directory base2-place; then \
		passed=$$((passed + 1)); echo "ci: base2-place passed"; flow=1; \
	else \
		failed=$$((failed + 1)); echo "ci: base2-place FAILED"; flow=0; \
	fi; \
	for step in early-base2 check-floorplan-base2 check-scan-base2; do \
		if [ $$flow = 0 ]; then \
			failed=$$((failed + 1)); echo "ci: $$step FAILED (no placed second base)"; \
		elif $(MAKE) --no-print-directory $$step; then \
			passed=$$((passed + 1)); echo "ci: $$step passed"; \
		else \
			failed=$$((failed + 1)); echo "ci: $$step FAILED"; \
		fi; \
	done; \
	if $(MAKE) --no-print-directory lp-place; then \
		passed=$$((passed + 1)); echo "ci: lp-place passed"; flow=1; \
	else \
		failed=$$((failed + 1)); echo "ci: lp-place FAILED"; flow=0; \
	fi; \
	for step in early-lp check-floorplan-lp check-scan-lp; do \
		if [ $$flow = 0 ]; then \
			failed=$$((failed + 1)); echo "ci: $$step FAILED (no placed derivative)"; \
		elif $(MAKE) --no-print-directory $$step; then \
			passed=$$((passed + 1)); echo "ci: $$step passed"; \
		else \
			failed=$$((failed + 1)); echo "ci: $$step FAILED"; \
		fi; \
	done; \
	if wait $$bench_job; then \
		passed=$$((passed + 1)); tail -3 $(BUILD)/ci/bench.log; echo "ci: bench passed"; \
	else \
		failed=$$((failed + 1)); tail -40 $(BUILD)/ci/bench.log; echo "ci: bench FAILED"; \
	fi; \
	if wait $$bench_eco1_job; then \
		passed=$$((passed + 1)); tail -3 $(BUILD)/ci/bench_eco1.log; echo "ci: bench of ECO 1 passed"; \
	else \
		failed=$$((failed + 1)); tail -40 $(BUILD)/ci/bench_eco1.log; echo "ci: bench of ECO 1 FAILED"; \
	fi; \
	if wait $$bench_eco2_job; then \
		passed=$$((passed + 1)); tail -3 $(BUILD)/ci/bench_eco2.log; echo "ci: bench of ECO 2 passed"; \
	else \
		failed=$$((failed + 1)); tail -40 $(BUILD)/ci/bench_eco2.log; echo "ci: bench of ECO 2 FAILED"; \
	fi; \
	if wait $$bench_1ghz_job; then \
		passed=$$((passed + 1)); tail -3 $(BUILD)/ci/bench_1ghz.log; echo "ci: bench of the 1 GHz grade passed"; \
	else \
		failed=$$((failed + 1)); tail -40 $(BUILD)/ci/bench_1ghz.log; echo "ci: bench of the 1 GHz grade FAILED"; \
	fi; \
	if wait $$bench_eco3_job; then \
		passed=$$((passed + 1)); tail -3 $(BUILD)/ci/bench_eco3.log; echo "ci: bench of ECO 3 passed"; \
	else \
		failed=$$((failed + 1)); tail -40 $(BUILD)/ci/bench_eco3.log; echo "ci: bench of ECO 3 FAILED"; \
	fi; \
	if wait $$bench_lp_job; then \
		passed=$$((passed + 1)); tail -3 $(BUILD)/ci/bench_lp.log; echo "ci: bench of the low-power derivative passed"; \
	else \
		failed=$$((failed + 1)); tail -40 $(BUILD)/ci/bench_lp.log; echo "ci: bench of the low-power derivative FAILED"; \
	fi; \
	echo "$$passed passed, $$failed failed" | tee $(BUILD)/ci/summary; \
	[ $$failed = 0 ]

clean:
	rm -rf $(BUILD)/*

FORCE:

# Own checks
# The targets of the specification that the sign-off command does not measure, and the
# scan and reset simulations. Each check prints a FIGURE line and a verdict, and fails on
# a violation or when it cannot run. The grid and GDS checks need the routed design.
CHECKS := $(BUILD)/checks
PYTHON ?= $(or $(PYTHON_EXE),python3)
SLVT_LAYOUT ?= $(firstword $(wildcard $(LAYOUT)/final.odb) $(LAYOUT)/3_place.odb)
GRID_LAYOUT ?= $(LAYOUT)/final.odb
GDS_FILE ?= $(LAYOUT)/final.gds
SCAN_LAYOUT ?= $(firstword $(wildcard $(LAYOUT)/final.odb) $(LAYOUT)/3_place.odb)
# Each macro's simulation model, from model/ or for the 256x128 macro from lp/
MACRO_MODELS = $(foreach master,$(MACRO_MASTERS),$(firstword $(wildcard model/$(master).v lp/$(master).v)))
CHECK_TIMEOUT := timeout --kill-after=30 1200

.PHONY: check-slvt check-grid check-gds check-reset-x check-macro-clocks check-scan check-feed-points \
	check-release-checksums check-release-checksums-eco2 check-release-checksums-1ghz check-abstract check-abstract-eco2 \
	check-abstract-base2 check-clear-path check-selftest own-checks own-checks-eco1 own-checks-eco2 own-checks-1ghz \
	own-checks-base2 check-release-checksums-base2 check-abstract-eco3 own-checks-eco3

check-slvt:
	$(call layout_check,checks/slvt_share.tcl,$(SLVT_LAYOUT))

check-grid:
	$(call layout_check,checks/grid_tracks.tcl,$(GRID_LAYOUT))

check-gds:
	$(PYTHON) checks/gds_layers.py $(GDS_FILE)

reset_x_run = $(CHECK_TIMEOUT) $(call simulate,reset_x_tb,$(MACRO_MODELS) checks/icg_model.v $(1) checks/reset_x_tb.sv)

check-reset-x:
	$(call reset_x_run,$(RTL))

# Macro clock gates
# The testbench's workload run with a checker bound to every macro clock pin. It reaches
# inside the design, which the testbench itself must not, so it runs here and not in the
# sign-off bench. The simulator exits 0 on a failed run, so the verdict comes from its log.
BENCH_PERIOD_NS ?= 1.111
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"]["files"]))' 2> /dev/null)
BENCH_DIR ?= tb
# Binds of the masters that only some layouts have, one file each, taken from the layout's list
MACRO_CLOCK_BINDS = $(wildcard $(MACRO_MASTERS:%=checks/macro_clock_%.sv))

macro_clock_run = ( { $(CHECK_TIMEOUT) $(call simulate,lemon_ipf_tb,-I $(BENCH_DIR) checks/icg_model.v $(1) \
		$(filter-out $(BENCH_DIR)/lemon_ipf_tb.sv,$(BENCH_FILES)) checks/macro_clock_check.sv $(MACRO_CLOCK_BINDS) \
		$(BENCH_DIR)/lemon_ipf_tb.sv,\
		+test=workload +period_ns=$(BENCH_PERIOD_NS) +macro_clock_check) > $(2) 2>&1 || true; }; \
	grep -h '^gated macro clock edges\|^BENCH\|rose' $(2) | cut -c1-200 || true; \
	if grep -q '^BENCH PASS' $(2) && grep -q '^gated macro clock edges' $(2); then \
		echo "FIGURE macro_clock_violations 0"; echo "macro-clocks: PASS"; \
	else \
		echo "FIGURE macro_clock_violations $$(grep -c 'rose with its enable low' $(2) || true)"; \
		echo "macro-clocks: FAIL"; exit 1; \
	fi )

check-macro-clocks:
	@mkdir -p $(CHECKS)
	@$(call macro_clock_run,$(RTL),$(CHECKS)/macro_clocks_sim.log)

# The same on the low-power derivative's RTL and bench, with its macro masters
.PHONY: check-macro-clocks-lp

check-macro-clocks-lp: $(STAMPS)/lp-source.done
	@$(MAKE) --no-print-directory check-macro-clocks CHECKS=$(LP)/checks DESIGN_JSON=$(LP)/design.json \
		BENCH_DIR=$(LP_SOURCE)/tb MACRO_MASTERS="$(LP_MACRO_MASTERS)"

# The kit's cell models in all three threshold voltages, made at run time
$(CHECKS)/cells.v: checks/cell_models.py
	mkdir -p $(CHECKS)
	python3 checks/cell_models.py $@

scan_run = $(CHECK_TIMEOUT) $(call simulate_gates,scan_shift_tb,$(CHECKS)/cells.v checks/icg_model.v \
	$(MACRO_MODELS) $(1) checks/scan_shift_tb.sv,+flops=$$(grep -c '^ *SDFHx' $(1) || true))

check-scan: $(CHECKS)/cells.v
	$(call layout_netlist,$(SCAN_LAYOUT),$(CHECKS)/scan_netlist.v)
	$(call scan_run,$(CHECKS)/scan_netlist.v)

# Delay from the ring reset pin through the request clears of ECO 2 to the clk-domain
# synchronizers, on the layout's own extraction
CLEAR_PATH_LAYOUT ?= $(ECO2_LAYOUT)/final.odb
CLEAR_PATH_SPEF ?= $(ECO2_LAYOUT)/final.spef

check-clear-path:
	CHECK_SPEF=$(CLEAR_PATH_SPEF) $(call layout_check,checks/clear_path.tcl,$(CLEAR_PATH_LAYOUT))

# Feed points of each sign-off configuration against those that the power grid script wrote
FEED_POINTS_CONFIGS ?= $(CONFIG) $(ECO1_CONFIG)
FEED_POINTS_FILE ?= $(LAYOUT)/power_sources.toml

check-feed-points:
	for config in $(FEED_POINTS_CONFIGS); do $(PYTHON) checks/feed_points.py $$config $(FEED_POINTS_FILE) || exit 1; done

# A release's DEF, and its GDS without the dates of writing, against the recorded checksums:
# release 1.0's here, release 1.1's in the own checks of the ECO layout
RELEASE_DEF ?= $(LAYOUT)/final.def
RELEASE_GDS ?= $(LAYOUT)/final.gds
RELEASE_RECORD ?= runs/release-1.0.sha256

check-release-checksums:
	$(PYTHON) checks/layout_checksums.py $(RELEASE_DEF) $(RELEASE_GDS) $(RELEASE_RECORD)

# Release 1.3's two layouts against their own records
check-release-checksums-eco2:
	$(PYTHON) checks/layout_checksums.py $(ECO2_LAYOUT)/final.def $(ECO2_LAYOUT)/final.gds runs/release-1.3-eco2.sha256

check-release-checksums-1ghz:
	$(PYTHON) checks/layout_checksums.py $(GHZ_LAYOUT)/final.def $(GHZ_LAYOUT)/final.gds runs/release-1.3-1ghz.sha256

# The second base against release 2.0's record, in its own checks and as ECO 3's start
check-release-checksums-base2:
	$(PYTHON) checks/layout_checksums.py $(BASE2_LAYOUT)/final.def $(BASE2_LAYOUT)/final.gds runs/release-2.0-base2.sha256

# ECO 3 against release 2.1's record
check-release-checksums-eco3:
	$(PYTHON) checks/layout_checksums.py $(ECO3_LAYOUT)/final.def $(ECO3_LAYOUT)/final.gds runs/release-2.1-eco3.sha256

# The derivative against release 3.0's record
check-release-checksums-lp:
	$(PYTHON) checks/layout_checksums.py $(LP_LAYOUT)/final.def $(LP_LAYOUT)/final.gds runs/release-3.0-lp.sha256

# The abstracts of the grade and of ECO 2 against release 1.1's: only the obstructions may differ
ABSTRACT_REFERENCE ?= $(ECO1)/handoff/$(TOP).lef
ABSTRACT ?= $(GHZ)/handoff/$(TOP).lef

check-abstract:
	$(PYTHON) checks/compare_abstracts.py $(ABSTRACT_REFERENCE) $(ABSTRACT)

check-abstract-eco2:
	$(PYTHON) checks/compare_abstracts.py $(ABSTRACT_REFERENCE) $(ECO2_HANDOFF)/$(TOP).lef

check-abstract-base2:
	$(PYTHON) checks/compare_abstracts.py $(ABSTRACT_REFERENCE) $(BASE2_HANDOFF)/$(TOP).lef

check-abstract-eco3:
	$(PYTHON) checks/compare_abstracts.py $(ABSTRACT_REFERENCE) $(ECO3_HANDOFF)/$(TOP).lef

check-abstract-lp:
	$(PYTHON) checks/compare_abstracts.py $(ABSTRACT_REFERENCE) $(LP_HANDOFF)/$(TOP).lef

# Spare cells of the second base
# The check runs on the final layout, then on two faulty copies of it, and each copy must
# fail on the rule that its fault breaks. The copies are removed once both have failed.
SPARES_LAYOUT ?= $(BASE2_LAYOUT)/final.odb

.PHONY: check-spares check-spares-base2

check-spares:
	$(call layout_check,checks/spares.tcl,$(SPARES_LAYOUT))

check-spares-base2:
	@mkdir -p $(CHECKS)
	$(call layout_check,checks/spares.tcl,$(SPARES_LAYOUT)) > $(CHECKS)/spares.log 2>&1 \
		|| { grep -h '^spares: violation' $(CHECKS)/spares.log | head -20; tail -5 $(CHECKS)/spares.log; exit 1; }
	grep -h '^spares: kind\|^spares: farthest\|^FIGURE\|^spares: PASS' $(CHECKS)/spares.log
	SPARES_FAULTS_DIR=$(CHECKS) $(call layout_check,tests/cases/spares_faults.tcl,$(SPARES_LAYOUT)) \
		> $(CHECKS)/spares_faults.log 2>&1 || { tail -5 $(CHECKS)/spares_faults.log; exit 1; }
	@$(call expect_fault,$(call layout_check,checks/spares.tcl,$(CHECKS)/spares_gate_output.odb),spares-gate-output)
	@if grep -q '^spares: FAIL, .*of the gate rule' $(CHECKS)/selftest_spares-gate-output.log; then \
		echo "selftest: spares-gate-output fails on the gate rule"; \
	else \
		echo "selftest: spares-gate-output fails, but not on the gate rule"; exit 1; \
	fi
	@$(call expect_fault,$(call layout_check,checks/spares.tcl,$(CHECKS)/spares_flop_data.odb),spares-flop-data)
	@if grep -q '^spares: FAIL, .*of the flop rule' $(CHECKS)/selftest_spares-flop-data.log; then \
		echo "selftest: spares-flop-data fails on the flop rule"; \
	else \
		echo "selftest: spares-flop-data fails, but not on the flop rule"; exit 1; \
	fi
	rm -f $(CHECKS)/spares_gate_output.odb $(CHECKS)/spares_flop_data.odb

# Each check must run on its faulty input in tests/cases and report the fault there
expect_fault = if $(1) > $(CHECKS)/selftest_$(2).log 2>&1; then \
		grep -h '^FIGURE' $(CHECKS)/selftest_$(2).log; echo "selftest: $(2) passed its faulty input"; exit 1; \
	elif grep -q '^FIGURE' $(CHECKS)/selftest_$(2).log && grep -q ': FAIL' $(CHECKS)/selftest_$(2).log; then \
		grep -h '^FIGURE' $(CHECKS)/selftest_$(2).log; echo "selftest: $(2) fails on its faulty input"; \
	else \
		tail -5 $(CHECKS)/selftest_$(2).log; echo "selftest: $(2) did not run on its faulty input"; exit 1; \
	fi

# Write-back cycle faults
# Case $(1) of tests/cases is applied to its own copy of ECO 3's patched sources, and the
# write-back cycle check must fail on it in run $(2). The failure must come from the checker,
# as errors in its summary or a reach figure short, so a run that stops before its summary
# fails the self-test.
writeback_cycle_fault = folder=$(CHECKS)/writeback_cycle_$(1); \
	rm -rf $$folder; \
	mkdir -p $$folder; \
	cp -r $(ECO3_SOURCE) $$folder/source; \
	patch -p1 -s --forward -d $$folder/source < tests/cases/writeback_cycle_$(1).patch \
		|| { echo "selftest: writeback-cycle-$(1) does not apply"; exit 1; }; \
	$(call expect_fault,$(MAKE) --no-print-directory check-writeback-cycle CHECKS=$$folder \
		WRITEBACK_CYCLE_SOURCE=$$folder/source WRITEBACK_CYCLE_TESTS="$(2)",writeback-cycle-$(1)); \
	if awk -v runs=$(words $(2)) '/^writeback cycle check: .* sets, .* clears, .* errors,/ { summaries++; errors += $$8 } \
		/^writeback-cycle: FAIL .*training_loop-cases/ { short = 1 } \
		END { exit !(summaries == runs && (errors > 0 || short)) }' $(CHECKS)/selftest_writeback-cycle-$(1).log; then \
		grep -h '^writeback cycle check: .* errors,' $(CHECKS)/selftest_writeback-cycle-$(1).log; \
		echo "selftest: writeback-cycle-$(1) fails through the checker"; \
	else \
		echo "selftest: writeback-cycle-$(1) fails, but not through the checker"; exit 1; \
	fi

check-selftest: $(CHECKS)/cells.v $(STAMPS)/eco3-source.done
	@$(call expect_fault,$(call layout_check,checks/slvt_share.tcl,tests/cases/slvt_bad.def),slvt)
	@$(call expect_fault,$(call layout_check,checks/grid_tracks.tcl,tests/cases/grid_bad.def),grid)
	@$(call expect_fault,$(PYTHON) checks/gds_layers.py tests/cases/upper_layers_bad.gds,gds)
	@$(call expect_fault,$(call reset_x_run,$(RTL:rtl/ipf_reset_sync.sv=tests/cases/reset_x_bad_sync.sv)),reset-x)
	@$(call expect_fault,$(call scan_run,tests/cases/scan_bad.v),scan)
	@$(call expect_fault,$(PYTHON) checks/feed_points.py $(CONFIG) tests/cases/power_sources_bad.toml,feed-points)
	@$(call expect_fault,$(PYTHON) checks/compare_abstracts.py tests/cases/abstract_reference.lef tests/cases/abstract_bad.lef,abstract)
	@$(call expect_fault,$(PYTHON) checks/layout_checksums.py tests/cases/layout_checksums_bad.def tests/cases/layout_checksums_bad.gds $(RELEASE_RECORD),release-checksums)
	@$(call expect_fault,CHECK_SPEF= $(call layout_check,checks/clear_path.tcl,$(SCAN_LAYOUT)),clear-path)
	@$(call expect_fault,$(call macro_clock_run,$(RTL:rtl/ipf_sram_1r1w_64x64.sv=tests/cases/macro_clock_bad_regfile.sv),$(CHECKS)/selftest_macro_clocks_sim.log),macro-clocks)
	@$(call writeback_cycle_fault,request,training_loop)
	@$(call writeback_cycle_fault,drops,reset_clk)
	@$(call writeback_cycle_fault,entries,reset_clk)
	@$(call writeback_cycle_fault,late,training_loop)

# Spare cells of ECO 3's layout
# The used spares must be exactly those of the ECO's spare map, each used gate with its
# free inputs on a value that leaves them without effect, and every other spare as in the
# second base. A faulty copy with one more spare connected must fail.
SPARE_MAP := $(ECO3_LAYOUT)/spare_map.txt

.PHONY: check-spares-eco3

check-spares-eco3:
	@mkdir -p $(CHECKS)
	SPARE_MAP=$(SPARE_MAP) $(call layout_check,checks/spares.tcl,$(ECO3_LAYOUT)/final.odb) > $(CHECKS)/spares.log 2>&1 \
		|| { grep -h '^spares: violation' $(CHECKS)/spares.log | head -20; tail -5 $(CHECKS)/spares.log; exit 1; }
	grep -h '^spares: used\|^spares: kind\|^spares: farthest\|^FIGURE\|^spares: PASS' $(CHECKS)/spares.log
	SPARE_MAP=$(SPARE_MAP) SPARES_FAULTS_DIR=$(CHECKS) $(call layout_check,tests/cases/spares_faults.tcl,$(ECO3_LAYOUT)/final.odb) \
		> $(CHECKS)/spares_faults.log 2>&1 || { tail -5 $(CHECKS)/spares_faults.log; exit 1; }
	@$(call expect_fault,SPARE_MAP=$(SPARE_MAP) $(call layout_check,checks/spares.tcl,$(CHECKS)/spares_gate_output.odb),spares-gate-output)
	@if grep -q '^spares: FAIL, .*of the gate rule' $(CHECKS)/selftest_spares-gate-output.log; then \
		echo "selftest: spares-gate-output fails on the gate rule, a spare connected that the map does not name"; \
	else \
		echo "selftest: spares-gate-output fails, but not on the gate rule"; exit 1; \
	fi
	@$(call expect_fault,SPARE_MAP=$(SPARE_MAP) $(call layout_check,checks/spares.tcl,$(CHECKS)/spares_flop_data.odb),spares-flop-data)
	@if grep -q '^spares: FAIL, .*of the flop rule' $(CHECKS)/selftest_spares-flop-data.log; then \
		echo "selftest: spares-flop-data fails on the flop rule"; \
	else \
		echo "selftest: spares-flop-data fails, but not on the flop rule"; exit 1; \
	fi
	rm -f $(CHECKS)/spares_gate_output.odb $(CHECKS)/spares_flop_data.odb

OWN_CHECKS ?= check-slvt check-grid check-gds check-reset-x check-macro-clocks check-scan check-feed-points \
	check-release-checksums check-selftest

own-checks:
	@mkdir -p $(CHECKS)
	@passed=0; failed=0; \
	for check in $(OWN_CHECKS); do \
		if $(MAKE) --no-print-directory $$check > $(CHECKS)/$$check.log 2>&1; then \
			passed=$$((passed + 1)); result=passed; \
		else \
			failed=$$((failed + 1)); result=FAILED; \
		fi; \
		grep -h '^FIGURE\|: PASS\|: FAIL\|^selftest:\|^check:\|^gds: no' $(CHECKS)/$$check.log | cut -c1-200 || true; \
		echo "own checks: $$check $$result"; \
	done; \
	echo "$$passed passed, $$failed failed" | tee $(CHECKS)/summary; \
	[ $$failed = 0 ]

# The same checks on the ECO's layout and patched RTL, with release 1.1's checksums. The
# self-tests and the feed points belong to the base and run there.
own-checks-eco1: $(STAMPS)/eco1-layout.done $(STAMPS)/eco1-source.done
	@$(MAKE) --no-print-directory own-checks CHECKS=$(ECO1)/checks DESIGN_JSON=$(ECO1)/design.json \
		BENCH_DIR=$(ECO1_SOURCE)/tb SLVT_LAYOUT=$(ECO1_LAYOUT)/final.odb GRID_LAYOUT=$(ECO1_LAYOUT)/final.odb \
		SCAN_LAYOUT=$(ECO1_LAYOUT)/final.odb GDS_FILE=$(ECO1_LAYOUT)/final.gds \
		RELEASE_DEF=$(ECO1_LAYOUT)/final.def RELEASE_GDS=$(ECO1_LAYOUT)/final.gds RELEASE_RECORD=runs/release-1.1.sha256 \
		OWN_CHECKS="check-slvt check-grid check-gds check-reset-x check-macro-clocks check-scan check-release-checksums"

# The same checks on the layout and RTL of ECO 2, with the clear path and release 1.1's
# checksums on the start layout, which the ECO must leave as it was
own-checks-eco2: $(STAMPS)/eco2-layout.done $(STAMPS)/eco2-source.done
	@$(MAKE) --no-print-directory own-checks CHECKS=$(ECO2)/checks DESIGN_JSON=$(ECO2)/design.json \
		BENCH_DIR=$(ECO2_SOURCE)/tb SLVT_LAYOUT=$(ECO2_LAYOUT)/final.odb GRID_LAYOUT=$(ECO2_LAYOUT)/final.odb \
		SCAN_LAYOUT=$(ECO2_LAYOUT)/final.odb GDS_FILE=$(ECO2_LAYOUT)/final.gds FEED_POINTS_CONFIGS=$(ECO2_CONFIG) \
		RELEASE_DEF=$(ECO1_LAYOUT)/final.def RELEASE_GDS=$(ECO1_LAYOUT)/final.gds RELEASE_RECORD=runs/release-1.1.sha256 \
		OWN_CHECKS="check-slvt check-grid check-gds check-reset-x check-macro-clocks check-scan check-feed-points \
			check-clear-path check-release-checksums check-release-checksums-eco2"

# The same checks on the grade's layout and RTL, with its feed points against its own grid
own-checks-1ghz: $(STAMPS)/1ghz-finish.done $(STAMPS)/1ghz-source.done
	@$(MAKE) --no-print-directory own-checks CHECKS=$(GHZ)/checks DESIGN_JSON=$(GHZ)/design.json \
		BENCH_DIR=$(GHZ_SOURCE)/tb BENCH_PERIOD_NS=$(GHZ_PERIOD_NS) SLVT_LAYOUT=$(GHZ_LAYOUT)/final.odb \
		GRID_LAYOUT=$(GHZ_LAYOUT)/final.odb SCAN_LAYOUT=$(GHZ_LAYOUT)/final.odb GDS_FILE=$(GHZ_LAYOUT)/final.gds \
		FEED_POINTS_CONFIGS=$(GHZ_CONFIG) FEED_POINTS_FILE=$(GHZ_LAYOUT)/power_sources.toml \
		CLEAR_PATH_LAYOUT=$(GHZ_LAYOUT)/final.odb CLEAR_PATH_SPEF=$(GHZ_LAYOUT)/final.spef \
		OWN_CHECKS="check-slvt check-grid check-gds check-reset-x check-macro-clocks check-scan check-feed-points \
			check-clear-path check-release-checksums-1ghz"

# The same checks on the second base's layout and release 1.3's RTL, with the clear path,
# the feed points against its own grid script and the spare cells
own-checks-base2: $(STAMPS)/base2-finish.done $(STAMPS)/eco2-source.done
	@$(MAKE) --no-print-directory own-checks CHECKS=$(BASE2)/checks DESIGN_JSON=$(ECO2)/design.json \
		BENCH_DIR=$(ECO2_SOURCE)/tb SLVT_LAYOUT=$(BASE2_LAYOUT)/final.odb GRID_LAYOUT=$(BASE2_LAYOUT)/final.odb \
		SCAN_LAYOUT=$(BASE2_LAYOUT)/final.odb GDS_FILE=$(BASE2_LAYOUT)/final.gds \
		FEED_POINTS_CONFIGS=$(BASE2_CONFIG) FEED_POINTS_FILE=$(BASE2_LAYOUT)/power_sources.toml \
		CLEAR_PATH_LAYOUT=$(BASE2_LAYOUT)/final.odb CLEAR_PATH_SPEF=$(BASE2_LAYOUT)/final.spef \
		OWN_CHECKS="check-slvt check-grid check-gds check-reset-x check-macro-clocks check-scan check-feed-points \
			check-clear-path check-release-checksums-base2 check-spares-base2"

# Write-back disable cycle
# The runs that set and clear station 3's CTRL[1], on the patched sources with a checker bound
# into the design that holds the bit's exact clk cycle and the counter balance at every quiet
# cycle. It reaches inside the design, which the testbench must not, so it runs here and not in
# the sign-off bench. The training_loop run must also reach a set that meets a closing footprint,
# a grant, a write-back in flight and a full buffer, and a clear that meets a closing footprint.
WRITEBACK_CYCLE_TESTS := training_loop reset_clk reset_ring ring_regs
# The patched sources as build/eco3/design.json names them, so that the check runs the same
# files from the own checks, whose sub-make reads another design file
eco3_design_files = $(shell python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	print(" ".join(path for path in (design["files"] if sys.argv[2] == "rtl" else design["bench"]["files"]) \
	if not path.endswith("/lemon_ipf_tb.sv")))' $(WRITEBACK_CYCLE_DESIGN) $(1))
# A copy of those sources in the same folders can stand in for them, as in the self-test, and
# the derivative's own design file and sources for both
WRITEBACK_CYCLE_DESIGN ?= $(ECO3)/design.json
WRITEBACK_CYCLE_SOURCE ?= $(ECO3_SOURCE)
writeback_cycle_files = $(patsubst $(ECO3_SOURCE)/%,$(WRITEBACK_CYCLE_SOURCE)/%,$(call eco3_design_files,$(1)))

.PHONY: check-writeback-cycle

check-writeback-cycle:
	@mkdir -p $(CHECKS)
	@failed=""; \
	for test in $(WRITEBACK_CYCLE_TESTS); do \
		log=$(CHECKS)/writeback_cycle_$$test.log; \
		$(CHECK_TIMEOUT) $(call simulate,lemon_ipf_tb,-I $(WRITEBACK_CYCLE_SOURCE)/tb checks/icg_model.v \
			$(call writeback_cycle_files,rtl) $(call writeback_cycle_files,bench) checks/writeback_cycle_check.sv \
			$(WRITEBACK_CYCLE_SOURCE)/tb/lemon_ipf_tb.sv,+test=$$test +period_ns=$(BENCH_PERIOD_NS)) > $$log 2>&1 || true; \
		echo "$$test: $$(grep -h '^BENCH' $$log | tail -1 | cut -c1-200)"; \
		grep -h '^writeback cycle check' $$log || true; \
		grep -q '^BENCH PASS' $$log && grep -q '^writeback cycle check: .* 0 errors' $$log || failed="$$failed $$test"; \
	done; \
	if [[ " $(WRITEBACK_CYCLE_TESTS) " == *" training_loop "* ]]; then \
		reached=$$(awk '/^writeback cycle check: at a set/ { print ($$7 > 0 && $$12 > 0 && $$16 > 0 && $$22 > 0) } \
			/^writeback cycle check: at a clear/ { print ($$7 > 0) }' $(CHECKS)/writeback_cycle_training_loop.log | tr -d '\n'); \
		[ "$$reached" = 11 ] || failed="$$failed training_loop-cases"; \
	fi; \
	echo "FIGURE writeback_cycle_failures $$(echo $$failed | wc -w)"; \
	if [ -z "$$failed" ]; then echo "writeback-cycle: PASS"; else echo "writeback-cycle: FAIL ($$failed )"; exit 1; fi

# The same checks on ECO 3's layout and release 2.1's RTL, with the second base's checksums on
# the start layout and the spare check with the ECO's spare map
own-checks-eco3: $(STAMPS)/eco3-layout.done $(STAMPS)/eco3-source.done
	@$(MAKE) --no-print-directory own-checks CHECKS=$(ECO3)/checks DESIGN_JSON=$(ECO3)/design.json \
		BENCH_DIR=$(ECO3_SOURCE)/tb SLVT_LAYOUT=$(ECO3_LAYOUT)/final.odb GRID_LAYOUT=$(ECO3_LAYOUT)/final.odb \
		SCAN_LAYOUT=$(ECO3_LAYOUT)/final.odb GDS_FILE=$(ECO3_LAYOUT)/final.gds \
		FEED_POINTS_CONFIGS=$(ECO3_CONFIG) FEED_POINTS_FILE=$(BASE2_LAYOUT)/power_sources.toml \
		CLEAR_PATH_LAYOUT=$(ECO3_LAYOUT)/final.odb CLEAR_PATH_SPEF=$(ECO3_LAYOUT)/final.spef \
		OWN_CHECKS="check-slvt check-grid check-gds check-reset-x check-macro-clocks check-scan check-feed-points \
			check-clear-path check-release-checksums-base2 check-release-checksums-eco3 check-spares-eco3 \
			check-writeback-cycle"

# Spare cells of the derivative
# The second base's check, with the ring spare flops required in L, on the final layout and
# on three faulty copies, each of which must fail on the rule that its fault breaks.
.PHONY: check-spares-lp own-checks-lp

check-spares-lp: export MACRO_MASTERS = $(LP_MACRO_MASTERS)
check-spares-lp: export SPARES_RING_FLAVOUR = L
check-spares-lp:
	@mkdir -p $(CHECKS)
	$(call layout_check,checks/spares.tcl,$(LP_LAYOUT)/final.odb) > $(CHECKS)/spares.log 2>&1 \
		|| { grep -h '^spares: violation' $(CHECKS)/spares.log | head -20; tail -5 $(CHECKS)/spares.log; exit 1; }
	grep -h '^spares: kind\|^spares: farthest\|^FIGURE\|^spares: PASS' $(CHECKS)/spares.log
	SPARES_FAULTS_DIR=$(CHECKS) $(call layout_check,tests/cases/spares_faults.tcl,$(LP_LAYOUT)/final.odb) \
		> $(CHECKS)/spares_faults.log 2>&1 || { tail -5 $(CHECKS)/spares_faults.log; exit 1; }
	@for fault in gate-output:gate flop-data:flop ring-flavour:flop; do \
		name=$${fault%%:*}; rule=$${fault##*:}; \
		$(call expect_fault,$(call layout_check,checks/spares.tcl,$(CHECKS)/spares_$$(echo $$name | tr - _).odb),spares-$$name); \
		if grep -q "^spares: FAIL, .*of the $$rule rule" $(CHECKS)/selftest_spares-$$name.log; then \
			echo "selftest: spares-$$name fails on the $$rule rule"; \
		else \
			echo "selftest: spares-$$name fails, but not on the $$rule rule"; exit 1; \
		fi; \
	done
	rm -f $(CHECKS)/spares_gate_output.odb $(CHECKS)/spares_flop_data.odb $(CHECKS)/spares_ring_flavour.odb

# The second base's checks on the derivative's layout and RTL, with its macro masters, the
# feed points against its own grid script, ECO 2's clear path, the spare check and the
# write-back cycle check on its sources
own-checks-lp: $(STAMPS)/lp-finish.done $(STAMPS)/lp-source.done
	@$(MAKE) --no-print-directory own-checks CHECKS=$(LP)/checks DESIGN_JSON=$(LP)/design.json \
		MACRO_MASTERS="$(LP_MACRO_MASTERS)" BENCH_DIR=$(LP_SOURCE)/tb SLVT_LAYOUT=$(LP_LAYOUT)/final.odb \
		GRID_LAYOUT=$(LP_LAYOUT)/final.odb SCAN_LAYOUT=$(LP_LAYOUT)/final.odb GDS_FILE=$(LP_LAYOUT)/final.gds \
		FEED_POINTS_CONFIGS=$(LP_CONFIG) FEED_POINTS_FILE=$(LP_LAYOUT)/power_sources.toml \
		CLEAR_PATH_LAYOUT=$(LP_LAYOUT)/final.odb CLEAR_PATH_SPEF=$(LP_LAYOUT)/final.spef \
		WRITEBACK_CYCLE_DESIGN=$(LP)/design.json WRITEBACK_CYCLE_SOURCE=$(LP_SOURCE) \
		OWN_CHECKS="check-slvt check-grid check-gds check-reset-x check-macro-clocks check-scan check-feed-points \
			check-clear-path check-release-checksums-lp check-spares-lp check-writeback-cycle"

# Known risks
# Track use of M6 and M7 around the macro row, the retire line fan-out and the lower
# layers along the south edge, on the routed design and its SPEF. Each figure is a line
# of build/layout/risks.txt that starts with "risks:".
RISKS_LAYOUT ?= $(LAYOUT)/final.odb

.PHONY: risks

risks:
	@mkdir -p $(LAYOUT)
	$(call layout_check,flow/measure_risks.tcl,$(RISKS_LAYOUT)) > $(LAYOUT)/risks.log 2>&1 \
		|| { grep -h '^measure:' $(LAYOUT)/risks.log || tail -20 $(LAYOUT)/risks.log; exit 1; }
	{ echo "Written by make risks (flow/measure_risks.tcl) from $(RISKS_LAYOUT)"; \
		grep -h '^risks:\|^fanout:' $(LAYOUT)/risks.log; } > $(LAYOUT)/risks.txt
	grep -h '^risks:' $(LAYOUT)/risks.txt

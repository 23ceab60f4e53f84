# tools of the flow and how each step calls them; the Makefile names none of them
SYNTH_THREADS ?= 4
LAYOUT_THREADS ?= 7

# synthesis at the slow corner, Tcl script in this folder
SYNTHESIZE = gatesyn tools/synth.tcl

# one unit alone, for revision B's cell estimate
UNIT_SYNTHESIZE = gatesyn tools/unit_synth.tcl

# place and route; the flow scripts use OpenROAD's commands, and the
# options of this tool that OpenROAD lacks stand in their own file
LAYOUT = laypnr -exit
LAYOUT_OPTIONS = tools/layout_options.tcl

# KLayout's Python module streams the GDS and draws the picture
LAYOUT_PYTHON ?= python3

# tool versions go into the stage hashes, so a new tool redoes its stages
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null | head -1)
LAYOUT_VERSION := $(shell laypnr -version 2>/dev/null | head -1)

# the router's own steps of the ECO on the routed database
ECO_OPTIONS = tools/eco_route.tcl

# the router's steps of the metal-only ECO, and its whole-design check
METAL_OPTIONS = tools/eco_metal_route.tcl

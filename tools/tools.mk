# Tool commands

# Synthesis, and a second run that keeps the hierarchy to count cells by unit
SYNTH := gatesyn
SYNTH_RUN = $(SYNTH) tools/synth.tcl netlist
SYNTH_COUNT_RUN = $(SYNTH) tools/synth.tcl counts

# Place and route
PNR := laypnr
PNR_RUN = $(PNR) -exit -no_splash -threads $(THREADS)

# Layout pictures, which the place-and-route tool does not draw
VIEWER := openroad
VIEWER_RUN = QT_QPA_PLATFORM=offscreen $(VIEWER) -exit -no_splash

# GDS stream and merge
STREAM := klayout
STREAM_RUN = $(STREAM) -zz

# Versions, part of every stage's stamp
TOOL_VERSIONS := $(shell $(SYNTH) --version 2>&1; $(PNR) --version 2>&1; $(VIEWER) -version 2>&1)

# Timing of the hand-off views, by a timer apart from the place-and-route tool
TIMER := sta
TIMER_RUN = $(TIMER) -no_init -exit -threads $(THREADS)

# Parasitics of the hand-off views, extracted as the sign-off extracts them
EXTRACTOR := openroad
EXTRACT_RUN = $(EXTRACTOR) -exit -no_splash -threads $(THREADS)

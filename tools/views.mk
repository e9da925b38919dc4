# The hand-off sessions source this file after reading the final layout
# (flow/handoff.tcl). It stands apart from tools.mk, whose hash is an input
# of synthesis, so that a change here redoes the views and nothing else.
export VIEWS_TOOL_TCL := $(CURDIR)/tools/views.tcl

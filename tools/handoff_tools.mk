# =============================================================================
#  handoff_tools.mk : timer of the hand-off constraints
# =============================================================================

# The hand-off SDC is written and read back in the open OpenROAD, whose
# timer the sign-off command runs. laypnr times a set_max_delay into a
# partition pin without the pin's setup arc, which left mode shift 100 ps
# short of the signed-off slack. OpenROAD cannot read laypnr's database,
# so its scripts start from the DEF or the netlist.
timer_script = $(call layout_make,$(1)) OPENROAD_EXE=$(OPENROAD) run RUN_SCRIPT=$(abspath $(2)) \
	RUN_LOG_NAME_STEM=$(basename $(notdir $(2)))

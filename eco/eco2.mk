# functional ECO 2 as a metal-only change on each grade's ECO 1 database
ifneq ($(ECO2),)

-include eco/function2.mk

CI_FLOW_TARGETS += $(ECO2_CI_TARGETS)

endif

include tools/flow.mk
include flow/flow.mk
include tools/sim.mk
include tools/equiv.mk
include tools/checks.mk
include scripts/checks.mk
include tools/power.mk

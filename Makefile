include tools/flow.mk
include flow/flow.mk
include tools/sim.mk

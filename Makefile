include tools/flow.mk
include flow/flow.mk

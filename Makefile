# Merganser-OEQ

.PHONY: all
all: place

# Implementation flow
include flow/flow.mk

# Verification
include verify.mk

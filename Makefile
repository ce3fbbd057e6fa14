# Merganser-OEQ

.PHONY: all
all: handoff

# Implementation flow
include flow/flow.mk

# Verification
include verify.mk

# Sign-off
include signoff.mk

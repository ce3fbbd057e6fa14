# Merganser-OEQ

.PHONY: all
all: handoff

# Implementation flow
include flow/flow.mk

# Verification
include verify.mk

# Sign-off
include signoff.mk

# Release 1.1, a functional ECO on release 1.0's layout
include eco/eco.mk

export TMPDIR := /tmp

# cores for each sign-off run, which reads no thread count into its results
SIGNOFF_JOBS := 6

# full sign-off runs are judged at the release bars, which allow nothing
# open and count only the main benches; SIGNOFF_RELEASE= for a working run
SIGNOFF_RELEASE ?= --release

.PHONY: all model

all:

include flow/common.mk
include flow/detector.mk
include flow/top.mk
include flow/checks.mk
include flow/crosslevel.mk
include flow/handoff.mk

model:
	$(MAKE) -C formal

.PHONY: ci
ci:
	scripts/ci.sh

# full sign-off
# Every level is built from its sources to gds and run through the sign-off
# command, and the project's own checks then read the routed netlists. The
# partition's sign-off runs beside the top's flow, the simulations of the
# routed netlists beside the top's sign-off, and the cross-level checks,
# which read both sign-off runs, come last. A failing step does not stop the
# ones after it, nor the other targets of its own step. The strict antenna
# check reads the top's GDS with the metal inside its blocks, which sign-off
# sees only through their abstracts.
SIGNOFF_STEPS := "signoff-detector route-top" "signoff-top scan-shift four-state" "crosslevel antenna-strict-top"

.PHONY: signoff
signoff:
	@failed=""; for step in $(SIGNOFF_STEPS); do \
		echo "make signoff: $$step"; \
		$(MAKE) --no-print-directory -k -j 4 CHECK_STAGE=final $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

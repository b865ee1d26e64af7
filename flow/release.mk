# ============================================================================
# release.mk -- rebuild of a signed-off release's layout at its own commit
# ============================================================================

# make release-layout RELEASE=1.0, 1.1, 1.2 or 1.3 checks out the release's
# commit as a detached git worktree in $(BUILD)/release-<RELEASE>, or reuses
# the worktree that is there once it is seen to be at that commit and
# unchanged, runs the release's own make targets inside it (so make redoes
# only what is out of date there), and compares the files below with the
# MD5 digests that the release record gives for them. It fails when a
# digest differs or a file is missing. PNR_THREADS passes through; no other
# variable of this make reaches the release's own.
#
# Release 1.0 is layout R16 (Picabo-TXS Release 1.0, section 2, the clean
# clone against R16: final database and final DEF). Release 1.1 is release
# 1.0 with the functional ECO E1 (Picabo-TXS Release 1.1, section 2.2, the
# clean clone against E1: ECO database and ECO DEF); its targets build R16
# first, since the ECO starts from R16's routed database. Release 1.2 is
# layout R26 (Picabo-TXS Release 1.2, section 2: final database and final
# DEF). Release 1.3 is layout R29 (Picabo-TXS Release 1.3, section 2: final
# database and final DEF). The records give
# the first 12 hex digits of each MD5, and those are compared. Files are
# named from the worktree's top.
#
#  Variable                 Value
RELEASES                 := 1.0 1.1 1.2 1.3

RELEASE_1.0_COMMIT       := 0224fedd7bc18c2620f78f7caeb5872f8dd1659a
RELEASE_1.0_TARGETS      := final
RELEASE_1.0_DEF          := build/pnr/final.def
RELEASE_1.0_DEF_MD5      := bbe94dd4e411
RELEASE_1.0_ODB          := build/pnr/results/asap7/picabo_txs/base/6_final.odb
RELEASE_1.0_ODB_MD5      := f70777d3c05f

RELEASE_1.1_COMMIT       := 9baed8a9554c5148043023220fe1a468b767a8b0
RELEASE_1.1_TARGETS      := final eco-layout
RELEASE_1.1_DEF          := build/eco/pnr/final.def
RELEASE_1.1_DEF_MD5      := 2b06d00cf2d5
RELEASE_1.1_ODB          := build/eco/pnr/results/asap7/picabo_txs/base/6_final.odb
RELEASE_1.1_ODB_MD5      := 0bc139f601ef

RELEASE_1.2_COMMIT       := 4ca1f0e5c0b81cf4f202f0c7ca222affd8651589
RELEASE_1.2_TARGETS      := final
RELEASE_1.2_DEF          := build/pnr/final.def
RELEASE_1.2_DEF_MD5      := 5bdd08cacf68
RELEASE_1.2_ODB          := build/pnr/results/asap7/picabo_txs/base/6_final.odb
RELEASE_1.2_ODB_MD5      := 7f018ddc3140

RELEASE_1.3_COMMIT       := 99d3c0d148337125054ed0ec879285bacebb4b60
RELEASE_1.3_TARGETS      := final
RELEASE_1.3_DEF          := build/pnr/final.def
RELEASE_1.3_DEF_MD5      := cbe3a7a181d0
RELEASE_1.3_ODB          := build/pnr/results/asap7/picabo_txs/base/6_final.odb
RELEASE_1.3_ODB_MD5      := 1409e0e339d0

# The old releases' sign-off is not offered here, only their layouts. A
# rerun of an old release's sign-off at its own commit would fail the lock
# check: the locked limits and bench have changed since each release was
# signed off (at releases 1.0 and 1.1 the bench was release 1.0's, and
# since release 1.2 the limits also bound the bench's largest figures), and
# a worktree under build/ has no ../shared next to it (design review, P5).
# Their sign-off runs F12, F13 and F16 stand as recorded.

RELEASE     ?=
RELEASE_DIR  = $(BUILD)/release-$(RELEASE)

ifneq ($(filter release-layout,$(MAKECMDGOALS)),)
ifeq ($(RELEASE_$(RELEASE)_COMMIT),)
$(error release-layout: RELEASE must be one of $(RELEASES), not "$(RELEASE)")
endif
endif

# The release's make runs with none of this make's settings but PNR_THREADS
# (a NUM_PATHS or BUILD given here must not change it). Command-line
# variables reach a recipe's make both through MAKEFLAGS and the
# environment, so both are cleared. The command is named through a
# variable, so that make -n prints it and starts nothing in the worktree.
RELEASE_ENV  = env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL \
               $(strip $(foreach var,$(.VARIABLES),$(if $(filter command line,$(origin $(var))),-u $(var))))
RELEASE_MAKE = $(RELEASE_ENV) $(MAKE) --no-print-directory $(RELEASE_$(RELEASE)_TARGETS) PNR_THREADS=$(PNR_THREADS)

# Each compared file as kind=path=digest
RELEASE_FILES = $(foreach kind,DEF ODB,$(kind)=$(RELEASE_$(RELEASE)_$(kind))=$(RELEASE_$(RELEASE)_$(kind)_MD5))

.PHONY: release-layout

release-layout:
	@want=$$(git rev-parse --verify --quiet "$(RELEASE_$(RELEASE)_COMMIT)^{commit}") \
	  || { echo "release-layout: release $(RELEASE)'s commit $(RELEASE_$(RELEASE)_COMMIT) is not in this repository"; exit 1; }; \
	if [ -e $(RELEASE_DIR) ]; then \
	  top=$$(git -C $(RELEASE_DIR) rev-parse --show-toplevel 2>/dev/null); \
	  [ -n "$$top" ] && [ "$$top" = "$$(cd $(RELEASE_DIR) && pwd -P)" ] \
	    && [ "$$(git -C $(RELEASE_DIR) rev-parse --path-format=absolute --git-common-dir)" = \
	         "$$(git rev-parse --path-format=absolute --git-common-dir)" ] \
	    || { echo "release-layout: $(RELEASE_DIR) is not a worktree of this repository"; exit 1; }; \
	  have=$$(git -C $(RELEASE_DIR) rev-parse HEAD); \
	  [ "$$have" = "$$want" ] \
	    || { echo "release-layout: $(RELEASE_DIR) is at $$have, not at release $(RELEASE)'s commit $$want"; exit 1; }; \
	  git -C $(RELEASE_DIR) diff --quiet HEAD -- \
	    || { echo "release-layout: $(RELEASE_DIR) has changes to its tracked files:"; \
	         git -C $(RELEASE_DIR) status --short --untracked-files=no; exit 1; }; \
	  echo "release-layout: reusing the worktree $(RELEASE_DIR) at release $(RELEASE)'s commit $$want"; \
	else \
	  git worktree add --force --detach $(RELEASE_DIR) $$want || exit 1; \
	fi
	cd $(RELEASE_DIR) && $(RELEASE_MAKE)
	@status=0; \
	for item in $(RELEASE_FILES); do \
	  kind=$${item%%=*}; rest=$${item#*=}; file=$${rest%=*}; want=$${rest##*=}; \
	  if [ ! -s $(RELEASE_DIR)/$$file ]; then \
	    echo "FAIL  release $(RELEASE) $$kind $$file: missing"; status=1; continue; \
	  fi; \
	  have=$$(md5sum < $(RELEASE_DIR)/$$file | cut -d' ' -f1); \
	  case $$have in \
	    $$want*) echo "PASS  release $(RELEASE) $$kind $$file: MD5 $$have, as recorded ($$want...)";; \
	    *)       echo "FAIL  release $(RELEASE) $$kind $$file: MD5 $$have, recorded $$want..."; status=1;; \
	  esac; \
	done; \
	exit $$status

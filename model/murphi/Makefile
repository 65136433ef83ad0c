# Murphi models of the fabric link and the packing pipeline (make -C model/murphi)

BUILD   ?= ../../build/murphi
RUMUR   ?= rumur
CC      ?= cc
CFLAGS  ?= -O3 -mcx16
THREADS ?= 4

# Rumur packs every variable to its bit width, so most of a verifier's time
# goes into bit-field reads and writes. At -O3 the compiler inlines these, and
# unpacked auxiliary data saves a little more.
RUMURFLAGS ?= --pack-state off

# Time limits in seconds, twice what one thread takes for the run's states on
# this machine at a load average of about 7 (Protocol models, Time limits). A
# 4-thread run reaches its limit only if it gets less than half a core for the
# whole run or its state count doubles.
LINK_LIMIT       = 50
PACKER_LIMIT     = 240
LIVE_LIMIT       = 40
HOLD_LIMIT       = 130
SAME_STAMP_LIMIT = 290

# Liveness of the two-frame packer: the search of the two-frame run, then
# 239 s in Rumur's liveness pass, which runs on one thread
LIVE_TWO_LIMIT   = 720

# Each run is one model file with sed edits to its constants.
# The two-frame packer is checked twice, for safety alone and with
# liveness, because Rumur's liveness pass runs on one thread and takes about
# four minutes there. A one-frame run checks liveness quickly.
NO_LIVENESS = -e 's/^liveness/-- liveness/' -e 's/^  Idle();$$/  -- Idle();/'

# The hold runs add the scanner copy, idle closes and time. To stay within
# the time limit they use one port, a 6-unit long frame and a drain that
# always has room.
HOLD = $(NO_LIVENESS) -e 's/^  HOLD_MODEL: false;/  HOLD_MODEL: true;/' \
       -e 's/^  LONG_FRAME: 12;/  LONG_FRAME: 6;/' -e 's/^  PORTS: 2;/  PORTS: 1;/' \
       -e 's/^  DRAIN_CHOICE: true;/  DRAIN_CHOICE: false;/'
SAME_STAMP = -e 's/^  SAME_STAMP: false;/  SAME_STAMP: true;/'

OWNERSHIP = slot (overwritten before the drain read it|closed while still full|written after the drain read it)
DATA = differs from the packing rule|closed a cell the rule did not
EARLY = no light cell idle-closed before its hold

.PHONY: all link packer packer-hold packer-same-stamp mutants clean

all: link packer packer-hold packer-same-stamp

$(BUILD):
	mkdir -p $@

# one verifier run: name, model, sed edits, time limit
define verify
	sed $(3) $(2) > $(BUILD)/$(1).m
	$(RUMUR) $(RUMURFLAGS) --threads $(THREADS) --output $(BUILD)/$(1).c $(BUILD)/$(1).m
	$(CC) $(CFLAGS) -o $(BUILD)/$(1) $(BUILD)/$(1).c -lpthread
	timeout $(4) $(BUILD)/$(1) > $(BUILD)/$(1).log 2>&1 || { tail -30 $(BUILD)/$(1).log; exit 1; }
	grep -q 'No error found' $(BUILD)/$(1).log
	grep -A2 'State Space Explored' $(BUILD)/$(1).log | tail -1
endef

# One planted fault: name, model, sed edits, expected messages, time limit.
# These run on one thread, where the search is breadth first and reports the
# shortest counterexample every time. With threads the first error found
# varies, and link_no_far_lock also fails the relink check in some runs.
define mutant
	sed $(3) $(2) > $(BUILD)/$(1).m
	! cmp -s $(2) $(BUILD)/$(1).m
	$(RUMUR) $(RUMURFLAGS) --threads 1 --output $(BUILD)/$(1).c $(BUILD)/$(1).m
	$(CC) $(CFLAGS) -o $(BUILD)/$(1) $(BUILD)/$(1).c -lpthread
	! timeout $(5) $(BUILD)/$(1) > $(BUILD)/$(1).log 2>&1
	grep -Eq '$(4)' $(BUILD)/$(1).log
	@echo "$(1): caught ($(4))"
endef

link: | $(BUILD)
	$(call verify,link,link.m,-e '',$(LINK_LIMIT))

packer: | $(BUILD)
	$(call verify,packer,packer.m,$(NO_LIVENESS),$(PACKER_LIMIT))
	$(call verify,packer_live,packer.m,-e 's/^  FRAMES: .*/  FRAMES: 1;/',$(LIVE_LIMIT))
	$(call verify,packer_live_two,packer.m,-e '',$(LIVE_TWO_LIMIT))

packer-hold: | $(BUILD)
	$(call verify,packer_hold,packer.m,$(HOLD),$(HOLD_LIMIT))

# Two frames of one context with the same stamp tick, which give two cells
# the same deadline
packer-same-stamp: | $(BUILD)
	$(call verify,packer_same_stamp,packer.m,$(HOLD) $(SAME_STAMP),$(SAME_STAMP_LIMIT))

mutants: | $(BUILD)
	$(call mutant,link_no_hold,link.m,-e 's/^  HOLD_FC_RESET: true;/  HOLD_FC_RESET: false;/',left TRAIN on state from before the clock loss,$(LINK_LIMIT))
	$(call mutant,link_no_far_lock,link.m,-e 's/^  NEED_FAR_LOCK: true;/  NEED_FAR_LOCK: false;/',cell reached a far end known to be unlocked,$(LINK_LIMIT))
	$(call mutant,link_short_skid,link.m,-e 's/^  SKID_CELLS: 9;/  SKID_CELLS: 6;/',more cells than the skid after XOFF,$(LINK_LIMIT))
	$(call mutant,packer_no_stall,packer.m,$(NO_LIVENESS) -e 's/^  SLOT_STALL: true;/  SLOT_STALL: false;/',$(OWNERSHIP),$(PACKER_LIMIT))
	$(call mutant,packer_no_bypass,packer.m,$(NO_LIVENESS) -e 's/^  P3_BYPASS: true;/  P3_BYPASS: false;/',$(OWNERSHIP)|$(DATA),$(PACKER_LIMIT))
	$(call mutant,packer_no_carried_values,packer.m,$(HOLD) -e 's/^  CARRIED_DEADLINE: true;/  CARRIED_DEADLINE: false;/' -e 's/^  CARRIED_FILL: true;/  CARRIED_FILL: false;/',$(EARLY),$(HOLD_LIMIT))
	$(call mutant,packer_no_carried_fill,packer.m,$(HOLD) $(SAME_STAMP) -e 's/^  CARRIED_FILL: true;/  CARRIED_FILL: false;/',$(EARLY),$(SAME_STAMP_LIMIT))

clean:
	rm -rf $(BUILD)

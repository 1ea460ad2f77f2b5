# Protocol models

BUILD ?= ../build/model
LIMIT ?= 300
THREADS ?= 2
FAULT ?= 0
RUN = LIMIT=$(LIMIT) THREADS=$(THREADS) sh run_model.sh $(BUILD)

# Messages with one engine and five tags, enough to keep its due pipe full
HOLD_SIZE = ENGINES=1 TAGS=5 KINDS=3

# Replay-age rule at the smallest threshold, with the ingress streaming, and with the
# ingress pausing at will on one row per bank to stay within the time limit
AGED_SIZE = AGED=1 AGE_LIMIT=1
PAUSE_SIZE = AGED=1 AGE_LIMIT=1 PAUSE=1 TARGETS=4 ROWS=1

# Messages that each fault run must stop on
expect_messages_2 = conflict-free load not returned in its due cycle
expect_messages_3 = slice half for a result entry that is not open
expect_messages_4 = response data differs from the memory at issue
expect_messages_5 = invariant "bank credits conserved" failed
expect_messages_6 = engine credit above the request FIFO depth
expect_messages_7 = loads in flight made no progress within STALL_LIMIT idle cycles
expect_messages_8 = invariant "each tag owned by exactly one place" failed
expect_hold_1 = complete result entry not returned within WAIT_LIMIT cycles
expect_bank_1 = queued load not served within QUIET_LIMIT cycles without new loads
expect_bank_2 = two queued loads of one engine served by one read
expect_bank_3 = invariant "credits conserved" failed
expect_bank_4 = two load halves of one engine returned by the slice in one cycle
expect_bank_5 = invariant "each load in flight has exactly one place" failed
expect_bank_pause_6 = aged entry alone in its slice not served within two cycles
expect_bank_pause_7 = two load halves of one engine returned by the slice in one cycle
expect_bank_pause_8 = invariant "credits conserved" failed
expect_bank_pause_9 = aged entry alone in its slice not served within two cycles
expect_bank_pause_10 = two load halves of one engine returned by the slice in one cycle

.PHONY: all messages hold bank bank_aged bank_pause faults

all: messages hold bank bank_aged bank_pause

messages:
	$(RUN) gxb_messages gxb_messages.m '$(expect_messages_$(FAULT))' FAULT=$(FAULT)

hold:
	$(RUN) gxb_messages_hold gxb_messages.m '$(expect_hold_$(FAULT))' $(HOLD_SIZE) FAULT=$(FAULT)

bank:
	$(RUN) gxb_bank gxb_bank.m '$(expect_bank_$(FAULT))' FAULT=$(FAULT)

bank_aged:
	$(RUN) gxb_bank_aged gxb_bank.m '' $(AGED_SIZE) FAULT=$(FAULT)

bank_pause:
	$(RUN) gxb_bank_pause gxb_bank.m '$(expect_bank_pause_$(FAULT))' $(PAUSE_SIZE) FAULT=$(FAULT)

faults:
	for fault in 2 3 4 5 6 7 8; do $(MAKE) messages FAULT=$$fault || exit 1; done
	$(MAKE) hold FAULT=1
	for fault in 1 2 3 4 5; do $(MAKE) bank FAULT=$$fault || exit 1; done
	for fault in 6 7 8 9 10; do $(MAKE) bank_pause FAULT=$$fault || exit 1; done

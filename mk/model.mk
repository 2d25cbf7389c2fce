# Murphi models

MODEL_DIR := $(CURDIR)/model
MODEL_BUILD := $(CURDIR)/build/model
MODEL_CHECK := $(MODEL_DIR)/check.sh $(MODEL_BUILD)
LINK_MODEL := $(MODEL_DIR)/link.m
PIPELINE_MODEL := $(MODEL_DIR)/pipeline.m

.PHONY: model model-link model-pipeline

model: model-link model-pipeline

# link rules, both revisions, then the rule variants that must fail
model-link:
	$(MODEL_CHECK) link_base $(LINK_MODEL) pass
	$(MODEL_CHECK) link_revb $(LINK_MODEL) pass REVISION_B=true
	$(MODEL_CHECK) link_no_holdoff $(LINK_MODEL) pass HOLDOFF=false
	$(MODEL_CHECK) link_lost_flit $(LINK_MODEL) "link not at full rate" HELD_OFF_OPENS_EPISODE=false
	$(MODEL_CHECK) link_lost_flit_revb $(LINK_MODEL) "link not at full rate" HELD_OFF_OPENS_EPISODE=false REVISION_B=true
	$(MODEL_CHECK) link_short_retry $(LINK_MODEL) "link not at full rate" TICK_PERIOD=4 SETTLE_SLOTS=60
	$(MODEL_CHECK) link_short_retry_revb $(LINK_MODEL) pass TICK_PERIOD=4 SETTLE_SLOTS=60 REVISION_B=true
	$(MODEL_CHECK) link_request_every_reject $(LINK_MODEL) "link not at full rate" REQUEST_ON_EVERY_REJECT=true
	$(MODEL_CHECK) link_duplicate_ignores_crc $(LINK_MODEL) "new flit dropped as a duplicate" DUPLICATE_IGNORES_CRC=true REVISION_B=true
	$(MODEL_CHECK) link_small_seq $(LINK_MODEL) "new flit dropped as a duplicate" SEQ_MOD=10 REVISION_B=true

# receive pipeline, then the rule variants that must fail
model-pipeline:
	$(MODEL_CHECK) pipeline $(PIPELINE_MODEL) pass
	$(MODEL_CHECK) pipeline_head_row_open $(PIPELINE_MODEL) "credited flit overflows the rows" OPEN_AT_CAUGHT_UP_HEAD=false
	$(MODEL_CHECK) pipeline_head_stays $(PIPELINE_MODEL) "undefined value in records" HEAD_LEAVES_CLOSED_ROW=false
	$(MODEL_CHECK) pipeline_stalled_port $(PIPELINE_MODEL) "deadlock" CORE_STALLS_PORT_1=true

# Layout pictures for the documents

PICTURE_CHANNEL ?= $(BUILD)/channel/final
PICTURE_CLUSTER ?= $(BUILD)/cluster/final
PICTURE_LOGS ?= $(BUILD)/pictures
PYTHON_EXE ?= /opt/eda/bin/python3

# The strip's DEF names the channel by its abstract
PICTURE_LEFS = $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(abspath $(BUILD)/channel/views/tdma_channel.lef)

# Instances whose cells bound the west-end picture
PICTURE_WEST := u_chan0 u_ring_head u_ring_clock_mux u_ring_reset u_translation.g_stage[0] u_translation.skid \
  u_test.state u_test.wait_count u_test.read_count

# picture_strip: image, log, further options
define picture_strip
$(PYTHON_EXE) flow/cluster/picture.py --def $(PICTURE_CLUSTER)/final.def --lef $(PICTURE_LEFS) \
  --channel-def $(PICTURE_CHANNEL)/final.def --image $1 $3 > $2 2>&1 \
  || { tail -20 $2; echo "picture $1 failed, log in $2"; exit 1; }; \
grep -E '^(picture|channel|view)' $2
endef

.PHONY: pictures pictures-selftest

# Redraw every time: the final folders are replaced whole by a new run
pictures:
	@mkdir -p $(PICTURE_LOGS)
	@echo "picture of the channel from $(PICTURE_CHANNEL)"
	@export DEF_FILE=$(PICTURE_CHANNEL)/final.def IMAGE=doc/images/channel.png IMAGE_WIDTH=1200; \
	  $(call picture_run,flow/channel/picture.py,$(PICTURE_LOGS)/channel.log)
	@grep -E '^(read|cells|picture)' $(PICTURE_LOGS)/channel.log
	@echo "picture of the strip from $(PICTURE_CLUSTER)"
	@$(call picture_strip,doc/images/cluster.png,$(PICTURE_LOGS)/cluster.log,--width 2400 --merged-gds $(PICTURE_CLUSTER)/final.gds)
	@echo "picture of the strip's west end"
	@$(call picture_strip,doc/images/cluster_west.png,$(PICTURE_LOGS)/cluster_west.log,--width 1600 --title "west end" \
	  --focus $(foreach name,$(PICTURE_WEST),'$(name)'))
	@echo "pictures of the spare groups of both levels"
	@export DEF_FILE=$(PICTURE_CHANNEL)/final.def IMAGE=doc/images/channel_spares.png IMAGE_WIDTH=1000 \
	  TITLE="tdma_channel, spare groups"; \
	  $(call picture_run,flow/common/spare_picture.py,$(PICTURE_LOGS)/channel_spares.log)
	@export DEF_FILE=$(PICTURE_CLUSTER)/final.def IMAGE=doc/images/cluster_spares.png IMAGE_WIDTH=2400 \
	  EXTRA_LEFS=$(abspath $(BUILD)/channel/views/tdma_channel.lef) TITLE="tdma_cluster, spare groups of the top"; \
	  $(call picture_run,flow/common/spare_picture.py,$(PICTURE_LOGS)/cluster_spares.log)
	@grep -hE '^(groups|picture)' $(PICTURE_LOGS)/channel_spares.log $(PICTURE_LOGS)/cluster_spares.log

# Each bad input must stop its picture
pictures-selftest:
	@mkdir -p $(PICTURE_LOGS) && rm -f $(PICTURE_LOGS)/bad-*
	@echo "channel picture of a layout without the channel's SRAMs"
	@export DEF_FILE=$(PICTURE_CLUSTER)/final.def IMAGE=$(PICTURE_LOGS)/bad-srams.png; \
	  if ($(call picture_run,flow/channel/picture.py,$(PICTURE_LOGS)/bad-srams.log)) >/dev/null; then \
	    echo "FAIL: drawn"; exit 1; fi; grep -q 'expected the channel' $(PICTURE_LOGS)/bad-srams.log
	@echo "strip picture cut to an instance that does not exist"
	@if ($(call picture_strip,$(PICTURE_LOGS)/bad-focus.png,$(PICTURE_LOGS)/bad-focus.log,--focus u_nothing)) >/dev/null; then \
	  echo "FAIL: drawn"; exit 1; fi; grep -q 'no instance named u_nothing' $(PICTURE_LOGS)/bad-focus.log
	@echo "strip picture with a channel other than the one merged"
	@if $(PYTHON_EXE) flow/cluster/picture.py --def $(PICTURE_CLUSTER)/final.def --lef $(PICTURE_LEFS) \
	    --channel-def $(BUILD)/channel/place/place.def --merged-gds $(PICTURE_CLUSTER)/final.gds \
	    --image $(PICTURE_LOGS)/bad-merge.png > $(PICTURE_LOGS)/bad-merge.log 2>&1; then echo "FAIL: drawn"; exit 1; fi
	@grep -q 'is not the channel drawn' $(PICTURE_LOGS)/bad-merge.log
	@for image in bad-srams bad-focus bad-merge; do test ! -e $(PICTURE_LOGS)/$$image.png || { echo "FAIL: $$image.png written"; exit 1; }; done
	@echo "pictures self-test: 3 passed, 0 failed"

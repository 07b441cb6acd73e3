# Flow settings of the first ECO: the frozen design's settings, with the
# sources taken from the patched copy that eco/source.sh writes

include $(dir $(lastword $(MAKEFILE_LIST)))../flow/config.mk

ECO_SOURCE ?= build/eco1/src
ECO_FILES := $(shell /usr/bin/python3 -c \
  "import json; print(' '.join(json.load(open('$(PROJECT_DIR)/$(ECO_SOURCE)/design.json'))['files']))")
export VERILOG_FILES := $(addprefix $(PROJECT_DIR)/,$(ECO_FILES))

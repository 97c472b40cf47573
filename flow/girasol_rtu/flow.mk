# ============================================================================
# flow.mk : girasol_rtu flow settings, every stage
# ============================================================================
LEVEL_CONFIG_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
include $(LEVEL_CONFIG_DIR)config.mk
include $(LEVEL_CONFIG_DIR)backend.mk
include $(LEVEL_CONFIG_DIR)route.mk
include $(LEVEL_CONFIG_DIR)eco.mk
include $(LEVEL_CONFIG_DIR)../finish.mk
include $(LEVEL_CONFIG_DIR)final.mk

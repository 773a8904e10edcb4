include $(dir $(DESIGN_CONFIG))config.mk

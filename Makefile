# SLC BLOCK BUILD

.PHONY: model

model:
	$(MAKE) -C model

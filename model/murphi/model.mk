# Protocol models

model_dir := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

.PHONY: model
model:
	bash $(model_dir)/run.sh

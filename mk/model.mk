# Murphi protocol models, run outside CI

MODEL_BUILD := build/model
MODEL_RUN := python3 model/run_models.py --build $(MODEL_BUILD) --threads 2 --timeout 300

.PHONY: model model-faults

# clean runs of both models, then every seeded fault
model:
	$(MODEL_RUN)

model-faults:
	$(MODEL_RUN) --faults

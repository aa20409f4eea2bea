# Wagga-SB protocol models

WORK ?= /tmp/wsb_model
export WORK

.PHONY: all messages pipeline faults reference clean

all: messages pipeline

messages:
	./run_model.sh wsb_messages.m pass

pipeline:
	./run_model.sh wsb_pipeline.m pass

# Each forward, bypass and review fix is removed in turn, and the model must then fail.
faults:
	./run_model.sh wsb_pipeline.m fail FORWARD_DR1=false
	./run_model.sh wsb_pipeline.m fail BYPASS_DR2=false
	./run_model.sh wsb_pipeline.m fail MATCH_W=false
	./run_model.sh wsb_pipeline.m fail PAYLOAD_FROM_C=false
	./run_model.sh wsb_messages.m fail HEAD_RULE_DR4=false RESET_ON=false MOST_REQUESTS=2 OTHER_REQUESTS=1
	./run_model.sh wsb_messages.m fail WINDOW_DR5=false RESET_ON=false MOST_REQUESTS=6

reference:
	python3 test_wsb_ref.py

clean:
	rm -rf $(WORK)

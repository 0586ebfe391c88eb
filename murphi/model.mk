# Protocol models

MODEL_OUT := $(BUILD)/murphi
MODEL_RUN := murphi/run.sh $(MODEL_OUT)

# configurations, as changes to the constants in each model
CONTEXT_ONE_SLICE := SLICES=1 STREAMS=2 ROWS=2 LANES=2 OUT_DEPTH=3 \
  LONG_PACKETS=true ERRORS=true QUICK_SPILL=false
CONTEXT_TWO_SLICES :=
DISPATCH :=
OUTPUT_BUS := OUTPUT_BUS=true STREAMS=2 EMPTY_BLOCKS=false

.PHONY: model model-rules

model:
	@mkdir -p $(MODEL_OUT)
	@rm -f $(MODEL_OUT)/results.txt
	$(MODEL_RUN) context_one_slice stream_context stuck pass $(CONTEXT_ONE_SLICE)
	$(MODEL_RUN) context_two_slices stream_context stuck pass $(CONTEXT_TWO_SLICES)
	$(MODEL_RUN) dispatch dispatcher stuttering pass $(DISPATCH)
	$(MODEL_RUN) output_bus dispatcher stuttering pass $(OUTPUT_BUS)
	@cat $(MODEL_OUT)/results.txt

# Each run removes one rule and must find the error that the rule prevents.
# One thread keeps the search order, and so the counterexample, the same
# from run to run.
model-rules: export THREADS := 1
model-rules:
	@mkdir -p $(MODEL_OUT)
	@rm -f $(MODEL_OUT)/results.txt
	$(MODEL_RUN) rule_bind_while_open stream_context stuck \
	  "without the stream's context" $(CONTEXT_TWO_SLICES) BIND_WHILE_OPEN=false
	$(MODEL_RUN) rule_bind_while_output stream_context stuck \
	  "only in the slice it is bound to" $(CONTEXT_TWO_SLICES) BIND_WHILE_OUTPUT=false
	$(MODEL_RUN) rule_fill_whole_row stream_context stuck \
	  "fill over bytes not yet sent" $(CONTEXT_ONE_SLICE) FILL_MASK=MASK_WHOLE_ROW
	$(MODEL_RUN) rule_fill_drop_written stream_context stuck \
	  "not its own newest" $(CONTEXT_ONE_SLICE) FILL_MASK=MASK_DROP_WRITTEN
	$(MODEL_RUN) rule_fill_below_resume stream_context stuck \
	  "fill over bytes not yet sent" $(CONTEXT_ONE_SLICE) FILL_MASK=MASK_BELOW_RESUME
	$(MODEL_RUN) rule_fill_below_resume_short stream_context stuck \
	  "not its own newest" $(CONTEXT_ONE_SLICE) FILL_MASK=MASK_BELOW_RESUME SHORT_FILL=true
	$(MODEL_RUN) rule_read_after_fill stream_context stuck \
	  "not its own newest" $(CONTEXT_ONE_SLICE) READ_AFTER_FILL=false
	$(MODEL_RUN) rule_write_after_drain stream_context stuck \
	  "write over bytes not yet sent" $(CONTEXT_ONE_SLICE) WRITE_AFTER_DRAIN=false
	$(MODEL_RUN) rule_fill_after_spill stream_context stuck \
	  "fill over bytes not yet sent" $(CONTEXT_ONE_SLICE) FILL_ORDER=FILL_ANY_TIME
	$(MODEL_RUN) rule_fill_request_late stream_context stuck \
	  "no deadlock" $(CONTEXT_TWO_SLICES) FILL_ORDER=FILL_HOLD_BEAT
	$(MODEL_RUN) rule_fill_after_spill_done stream_context stuck \
	  "fill over bytes not yet sent" $(CONTEXT_ONE_SLICE) FILL_AFTER_SPILL_DONE=false
	$(MODEL_RUN) rule_one_swap_at_a_time stream_context stuck \
	  "second spill of a stream" $(CONTEXT_ONE_SLICE) ONE_SWAP_AT_A_TIME=false
	$(MODEL_RUN) rule_frame_end_after_fill stream_context stuck \
	  "not spilling" $(CONTEXT_ONE_SLICE) FRAME_END_AFTER_FILL=false
	$(MODEL_RUN) rule_swap_waits_first_bytes stream_context stuck \
	  "no deadlock" $(CONTEXT_ONE_SLICE) SWAP_WAITS_WHOLE=true
	$(MODEL_RUN) rule_header_outside_ring stream_context stuck \
	  "no deadlock" $(CONTEXT_ONE_SLICE) HEADER_IN_RING=true
	$(MODEL_RUN) rule_oversize_from_header stream_context stuck \
	  "no deadlock" $(CONTEXT_ONE_SLICE) OVERSIZE_FROM_HEADER=false
	$(MODEL_RUN) rule_directory_bypass dispatcher stuttering \
	  "counts every packet" $(DISPATCH) DIRECTORY_BYPASS=false
	$(MODEL_RUN) rule_one_release_per_cycle dispatcher stuttering \
	  "two releases for one slice" $(DISPATCH) ONE_RELEASE_PER_CYCLE=false
	$(MODEL_RUN) rule_receive_buffer dispatcher stuttering \
	  "beat lost" $(OUTPUT_BUS) RECEIVE_BUFFER=false
	$(MODEL_RUN) rule_top_up dispatcher stuttering \
	  "deadlock" $(OUTPUT_BUS) TOP_UP=false
	$(MODEL_RUN) rule_drop_extra dispatcher stuttering \
	  "not crediting" $(OUTPUT_BUS) DROP_EXTRA=false
	$(MODEL_RUN) rule_same_extra dispatcher stuttering \
	  "deadlock" $(OUTPUT_BUS) SLICE_EXTRA=RX_DEPTH+1
	@cat $(MODEL_OUT)/results.txt

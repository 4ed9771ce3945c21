MODEL_OUT := $(BUILD)/model
MODEL_THREADS ?= 2
MODEL_TIMEOUT ?= 300
MODEL_CHECK := MODEL_THREADS=$(MODEL_THREADS) MODEL_TIMEOUT=$(MODEL_TIMEOUT) model/check.sh

.PHONY: model model-variants

# MAIN_IGNORE=0 runs the handshake without the ignore rule of the main half, which must then fail
model:
	$(MODEL_CHECK) model/record_pipeline.m $(MODEL_OUT) record_pipeline_data pass FLOWS=3 COUNT_LIMIT=2 EPOCH_STEPS=1
	$(MODEL_CHECK) model/record_pipeline.m $(MODEL_OUT) record_pipeline_hold pass FLOWS=2 COUNT_LIMIT=0 EPOCH_STEPS=3
	$(MODEL_CHECK) model/record_pipeline.m $(MODEL_OUT) record_pipeline_eco_data pass FLOWS=3 COUNT_LIMIT=2 EPOCH_STEPS=1 REARM=1
	$(MODEL_CHECK) model/record_pipeline.m $(MODEL_OUT) record_pipeline_eco_hold pass FLOWS=2 COUNT_LIMIT=0 EPOCH_STEPS=2 REARM=1
	$(MODEL_CHECK) model/apb_handshake.m $(MODEL_OUT) apb_handshake pass $(if $(MAIN_IGNORE),MAIN_IGNORE=$(MAIN_IGNORE))

# every variant must be caught
model-variants:
	$(MODEL_CHECK) model/record_pipeline.m $(MODEL_OUT) record_pipeline_no_u2 "macros and flops match" EPOCH_STEPS=1 VARIANT=1
	$(MODEL_CHECK) model/record_pipeline.m $(MODEL_OUT) record_pipeline_no_flight_clear "macros and flops match" FLOWS=2 COUNT_LIMIT=0 VARIANT=2
	$(MODEL_CHECK) model/record_pipeline.m $(MODEL_OUT) record_pipeline_no_forward_clear "macros and flops match" FLOWS=2 COUNT_LIMIT=0 VARIANT=3
	$(MODEL_CHECK) model/record_pipeline.m $(MODEL_OUT) record_pipeline_no_bit_forward "macros and flops match" EPOCH_STEPS=1 VARIANT=4
	$(MODEL_CHECK) model/record_pipeline.m $(MODEL_OUT) record_pipeline_eco_no_held_forward "macros and flops match" EPOCH_STEPS=1 REARM=1 VARIANT=5
	$(MODEL_CHECK) model/record_pipeline.m $(MODEL_OUT) record_pipeline_eco_no_held_u2 "macros and flops match" EPOCH_STEPS=1 REARM=1 VARIANT=6
	$(MODEL_CHECK) model/record_pipeline.m $(MODEL_OUT) record_pipeline_eco_no_flight_clear "macros and flops match" FLOWS=2 COUNT_LIMIT=0 EPOCH_STEPS=2 REARM=1 VARIANT=2
	$(MODEL_CHECK) model/record_pipeline.m $(MODEL_OUT) record_pipeline_eco_no_forward_clear "macros and flops match" FLOWS=2 COUNT_LIMIT=0 EPOCH_STEPS=2 REARM=1 VARIANT=3
	$(MODEL_CHECK) model/apb_handshake.m $(MODEL_OUT) apb_no_main_ignore "access executed after the main reset" MAIN_IGNORE=0
	$(MODEL_CHECK) model/apb_handshake.m $(MODEL_OUT) apb_short_pclk_ignore "read data of another access" PCLK_IGNORE=2
	$(MODEL_CHECK) model/apb_handshake.m $(MODEL_OUT) apb_early_error "error answer with no main reset" EARLY_ERROR=true
	$(MODEL_CHECK) model/apb_handshake.m $(MODEL_OUT) apb_single_ack "read data captured while they change" SINGLE_ACK=true
	$(MODEL_CHECK) model/apb_handshake.m $(MODEL_OUT) apb_strict_error "normal answer across a main reset" STRICT_ERROR=true

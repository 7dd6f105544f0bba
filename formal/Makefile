OUT := ../build/formal
RUMUR := rumur --threads 4 --colour off
CFLAGS := -O2 -mcx16

MAKEFLAGS += --keep-going

set = -e 's/^  $(1) : [^;]*;/  $(1) : $(2);/'

tile_proposed := $(call set,START_PENDING,true) $(call set,REQUEST_ZERO_IN_APB_RESET,true)
bucket_proposed := $(call set,RESERVE_CYCLE_4,true)
four := $(call set,CANDIDATES,4) $(call set,TABLES,1)

# model, constant settings
define verify
	sed -e '' $(2) $(1).m > $(OUT)/$@.m
	$(RUMUR) --output $(OUT)/$@.c $(OUT)/$@.m
	$(CC) $(CFLAGS) -o $(OUT)/$@ $(OUT)/$@.c -lpthread
	$(OUT)/$@ > $(OUT)/$@.log || { grep -A2 -E 'error trace for|violated' $(OUT)/$@.log; false; }
	grep -E 'No error found|states, ' $(OUT)/$@.log
endef

# model, constant settings, expected error
define refute
	sed -e '' $(2) $(1).m > $(OUT)/$@.m
	$(RUMUR) --output $(OUT)/$@.c $(OUT)/$@.m
	$(CC) $(CFLAGS) -o $(OUT)/$@ $(OUT)/$@.c -lpthread
	! $(OUT)/$@ > $(OUT)/$@.log
	grep -A2 'error trace for the error' $(OUT)/$@.log | grep -F '$(3)'
endef

.PHONY: all proposed findings bad clean

all: tile_protocol bucket_pipeline bucket_pipeline_4

proposed: tile_protocol_proposed bucket_pipeline_proposed bucket_pipeline_4_proposed

findings: tile_busy_gap tile_reset_loop bucket_rate

tile_faults := tile_fault_1 tile_fault_2 tile_fault_3 tile_fault_4
bucket_faults := bucket_fault_1 bucket_fault_2 bucket_fault_3 bucket_fault_4

bad: $(tile_faults) $(bucket_faults)

$(OUT):
	mkdir -p $@

# as specified
.PHONY: tile_protocol bucket_pipeline bucket_pipeline_4
tile_protocol: | $(OUT)
	$(call verify,tile_protocol,)

bucket_pipeline: | $(OUT)
	$(call verify,bucket_pipeline,)

bucket_pipeline_4: | $(OUT)
	$(call verify,bucket_pipeline,$(four))

# with the proposed changes
.PHONY: tile_protocol_proposed bucket_pipeline_proposed bucket_pipeline_4_proposed
tile_protocol_proposed: | $(OUT)
	$(call verify,tile_protocol,$(tile_proposed))

bucket_pipeline_proposed: | $(OUT)
	$(call verify,bucket_pipeline,$(bucket_proposed))

bucket_pipeline_4_proposed: | $(OUT)
	$(call verify,bucket_pipeline,$(bucket_proposed) $(four))

# defects of the specification, one at a time
.PHONY: tile_busy_gap tile_reset_loop bucket_rate
tile_busy_gap: | $(OUT)
	$(call refute,tile_protocol,$(call set,REQUEST_ZERO_IN_APB_RESET,true),core busy rose while BUSY was low)

tile_reset_loop: | $(OUT)
	$(call refute,tile_protocol,$(call set,START_PENDING,true),tile without a START)

bucket_rate: | $(OUT)
	$(call refute,bucket_pipeline,,rate below one candidate in three cycles)

# deliberate faults on the proposed design
tile_fault_1 := tile without a START
tile_fault_2 := tile runs on a configuration copied in APB reset
tile_fault_3 := tile without a START
tile_fault_4 := DONE without a tile
bucket_fault_1 := two accesses to one bank in one cycle
bucket_fault_2 := differs from the reference
bucket_fault_3 := differs from the reference
bucket_fault_4 := differs from the reference

.PHONY: $(tile_faults)
$(tile_faults): tile_fault_%: | $(OUT)
	$(call refute,tile_protocol,$(tile_proposed) $(call set,FAULT,$*),$(tile_fault_$*))

.PHONY: $(bucket_faults)
$(bucket_faults): bucket_fault_%: | $(OUT)
	$(call refute,bucket_pipeline,$(bucket_proposed) $(call set,FAULT,$*),$(bucket_fault_$*))

clean:
	rm -rf $(OUT)

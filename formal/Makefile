OUT := ../build/formal
RUMUR := rumur --colour off
CFLAGS := -O2 -mcx16

MAKEFLAGS += --keep-going

set = -e 's/^  $(1) : [^;]*;/  $(1) : $(2);/'

four := $(call set,CANDIDATES,4) $(call set,TABLES,1)

# model, constant settings
define verify
	sed -e '' $(2) $(1).m > $(OUT)/$@.m
	$(RUMUR) --threads 4 --output $(OUT)/$@.c $(OUT)/$@.m
	$(CC) $(CFLAGS) -o $(OUT)/$@ $(OUT)/$@.c -lpthread
	$(OUT)/$@ > $(OUT)/$@.log || { grep -A2 -E 'error trace for|violated|not hit' $(OUT)/$@.log; false; }
	grep -E 'No error found|states, ' $(OUT)/$@.log
endef

# tile protocol runs that expect an error use one thread, because with more
# threads the error reported first can differ from run to run
threads_tile_protocol := 1
threads_bucket_pipeline := 4

# model, constant settings, expected error
define refute
	sed -e '' $(2) $(1).m > $(OUT)/$@.m
	$(RUMUR) --threads $(threads_$(1)) --output $(OUT)/$@.c $(OUT)/$@.m
	$(CC) $(CFLAGS) -o $(OUT)/$@ $(OUT)/$@.c -lpthread
	! $(OUT)/$@ > $(OUT)/$@.log
	grep -A2 'error trace for the error' $(OUT)/$@.log | grep -F '$(3)'
	grep -E 'states, ' $(OUT)/$@.log
endef

.PHONY: all findings bad clean

all: tile_protocol bucket_pipeline bucket_pipeline_4

findings: tile_busy_gap tile_reset_loop bucket_rate

tile_faults := $(addprefix tile_fault_,1 2 3 4 5 6 7 8)
bucket_faults := $(addprefix bucket_fault_,1 2 3 4)

bad: $(tile_faults) $(bucket_faults)

$(OUT):
	mkdir -p $@

# the specified design
.PHONY: tile_protocol bucket_pipeline bucket_pipeline_4
tile_protocol: | $(OUT)
	$(call verify,tile_protocol,)

bucket_pipeline: | $(OUT)
	$(call verify,bucket_pipeline,)

bucket_pipeline_4: | $(OUT)
	$(call verify,bucket_pipeline,$(four))

# defects of the first specification
.PHONY: tile_busy_gap tile_reset_loop bucket_rate
tile_busy_gap: | $(OUT)
	$(call refute,tile_protocol,$(call set,FIRST_STATUS,true) $(call set,FIRST_START,true),BUSY from START to DONE)

tile_reset_loop: | $(OUT)
	$(call refute,tile_protocol,$(call set,FIRST_APB_RESET,true) $(call set,FIRST_START,true),tile without a START)

bucket_rate: | $(OUT)
	$(call refute,bucket_pipeline,$(call set,FIRST_RESERVATION,true),rate below one candidate in three cycles)

# deliberate faults on the specified design
tile_fault_1 := request while a tile runs
tile_fault_2 := acknowledge without a request
tile_fault_3 := BUSY from START to DONE
tile_fault_4 := DONE without a tile
tile_fault_5 := tile runs on a copy overlapping an APB reset
tile_fault_6 := request while a tile runs
tile_fault_7 := DONE without a tile
tile_fault_8 := BUSY from START to DONE
bucket_fault_1 := two accesses to one bank in one cycle
bucket_fault_2 := differs from the reference
bucket_fault_3 := differs from the reference
bucket_fault_4 := differs from the reference

.PHONY: $(tile_faults)
$(tile_faults): tile_fault_%: | $(OUT)
	$(call refute,tile_protocol,$(call set,FAULT,$*),$(tile_fault_$*))

.PHONY: $(bucket_faults)
$(bucket_faults): bucket_fault_%: | $(OUT)
	$(call refute,bucket_pipeline,$(call set,FAULT,$*),$(bucket_fault_$*))

clean:
	rm -rf $(OUT)

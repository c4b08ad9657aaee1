# Liberty view of the top against flat timing

BUILD ?= build
NUM_CORES ?= 4
VIEWS ?= $(BUILD)/views
LIBCMP_SIGNOFF ?= $(BUILD)/signoff
LIBCMP_OUT ?= $(BUILD)/libcmp

# Setup at adc0_data[0] and clock to output at dma_data[0], slow corner, from the views and from sign-off's layouts
.PHONY: liberty-vs-flat
liberty-vs-flat:
	env NUM_CORES=$(NUM_CORES) python3 scripts/liberty_vs_flat.py --views $(VIEWS) --signoff $(LIBCMP_SIGNOFF) \
	  --out $(LIBCMP_OUT)

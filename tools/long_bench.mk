# LONG SLICE BENCH
# make sim-slice-long LONG_ARGS='+pattern=2' [LONG_RTL=DIR LONG_NAME=NAME] builds
# the long bench against the slice RTL in LONG_RTL and runs it once. Runs take
# from minutes to about half an hour each, so CI runs none of them. The model
# is built once for each LONG_NAME and rebuilt when the content of its sources
# changes. The bench's last BENCH line decides.
LONG_RTL := $(RTL_DIR)
LONG_NAME := rtl
LONG_ARGS := +pattern=1
LONG_DIR = $(BUILD_REAL)/sim_long/$(LONG_NAME)
LONG_RUN = $(subst $(space),_,$(subst +,,$(strip $(LONG_ARGS))))
LONG_SOURCES = $(MACRO_MODELS) $(sort $(wildcard $(LONG_RTL)/fae_slice*.v)) $(LONG_RTL)/fae_bin_ram.v \
               $(LONG_RTL)/fae_epoch_ram.v $(LONG_RTL)/fae_clock_gate.v
LONG_BUILD_SETTINGS = $(POPPY) --binary --timing -Wno-fatal

$(LONG_DIR)/inputs.sha256: FORCE
	$(call content_sum,$(LONG_SOURCES) tb/fae_slice_long_tb.sv $(SIM_CELL_MODELS),$(LONG_BUILD_SETTINGS))

$(LONG_DIR)/sim: $(LONG_DIR)/inputs.sha256 $(PLATFORM_DIR).done
	@rm -f $@
	$(POPPY) verilate --binary --timing -Wno-fatal -j $(THREADS) --top-module fae_slice_long_tb --Mdir $(@D) -o sim \
	    $(LONG_SOURCES) -v $(SIM_CELL_MODELS) tb/fae_slice_long_tb.sv > $(@D)/build.log 2>&1 \
	    || { tail -n 20 $(@D)/build.log; exit 1; }

.PHONY: sim-slice-long
sim-slice-long: $(LONG_DIR)/sim
	@echo "long bench $(LONG_NAME) $(LONG_ARGS)"
	@start=$$(date +%s); $(LONG_DIR)/sim $(LONG_ARGS) +verilator+quiet > $(LONG_DIR)/$(LONG_RUN).log 2>&1; \
	    echo "long bench $(LONG_NAME) $(LONG_RUN): $$(( $$(date +%s) - start )) s"
	@grep -E '^(OLD BIN|INFO ends of scan|INFO flow records|INFO updates)' $(LONG_DIR)/$(LONG_RUN).log || true
	@grep -E '^BENCH (PASS|FAIL)$$' $(LONG_DIR)/$(LONG_RUN).log | tail -n 1 | grep -qx 'BENCH PASS' \
	    || { tail -n 12 $(LONG_DIR)/$(LONG_RUN).log; exit 1; }

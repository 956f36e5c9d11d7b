# ======================================================================
# engine_test.mk  Replay engine unit test
# ======================================================================

ENGINE_BUILD   ?= build/engine
ENGINE_JOBS    ?= 4
ENGINE_RTL     := rtl/clock_gate.sv \
                  rtl/engine_job_receiver.sv \
                  rtl/engine_track_control.sv \
                  rtl/engine_word_reader.sv \
                  rtl/timing_front_end.sv \
                  rtl/timing_interpolator.sv \
                  rtl/timing_error_detector.sv \
                  rtl/timing_loop_filter.sv \
                  rtl/equalizer_fir.sv \
                  rtl/equalizer_lms.sv \
                  rtl/viterbi_detector.sv \
                  rtl/engine_bit_packer.sv \
                  rtl/engine_result_sender.sv \
                  rtl/replay_engine.sv
ENGINE_TB      := tb/sg13g2_slgcp_1.sv tb/replay_engine_tb.sv
ENGINE_CASES   := tests/cases/engine
ENGINE_PERIOD_NS := 6.667

.PHONY: test-engine test-engine-four-state lint-engine engine-cases

test-engine: $(ENGINE_BUILD)/tb/Vreplay_engine_tb
	$(ENGINE_BUILD)/tb/Vreplay_engine_tb +cases=$(ENGINE_CASES) +period_ns=$(ENGINE_PERIOD_NS) | tee $(ENGINE_BUILD)/test.log
	test "$$(grep -E '^BENCH (PASS|FAIL)' $(ENGINE_BUILD)/test.log | tail -1)" = "BENCH PASS"

$(ENGINE_BUILD)/tb/Vreplay_engine_tb: $(ENGINE_RTL) $(ENGINE_TB)
	mkdir -p $(ENGINE_BUILD)/tb
	verilator --binary --timing --assert -Wno-fatal -O2 -j $(ENGINE_JOBS) --top-module replay_engine_tb \
	  -Mdir $(ENGINE_BUILD)/tb $(ENGINE_TB) $(ENGINE_RTL) > $(ENGINE_BUILD)/tb/build.log 2>&1 \
	  || (tail -40 $(ENGINE_BUILD)/tb/build.log; false)

$(ENGINE_BUILD)/four_state/files.f: $(ENGINE_RTL) $(ENGINE_TB)
	@mkdir -p $(@D)
	printf '%s\n' $(ENGINE_TB) $(ENGINE_RTL) > $@

test-engine-four-state: $(ENGINE_BUILD)/four_state/files.f
	$(call sim_command,$<,replay_engine_tb,1) +cases=$(ENGINE_CASES) +period_ns=$(ENGINE_PERIOD_NS) | tee $(ENGINE_BUILD)/four_state/test.log
	test "$$(grep -E '^BENCH (PASS|FAIL)' $(ENGINE_BUILD)/four_state/test.log | tail -1)" = "BENCH PASS"

lint-engine:
	verilator --lint-only -Wall --top-module replay_engine tb/sg13g2_slgcp_1.sv $(ENGINE_RTL)

engine-cases:
	python3 model/gen_engine_cases.py

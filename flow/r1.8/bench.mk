# CNN with KEEP must start from the sums of the last CNN, whatever kernels
# ran since. Release 1.8's bench checks it in its keep test, which must pass
# on release 1.8's RTL and fail on release 1.7's, where KEEP starts from the
# accumulator that every kernel loads. The file lists are read by a second
# make, since make expands the whole recipe before its first step makes the
# sources.
KEEP_CHECKS := $(CHECKS)/keep

# $(call bench_keep,RTL SOURCES,BENCH SOURCES,LOG)
define bench_keep
	mkdir -p $(dir $(3))
	rm -f $(3)
	$(call simulate,vpa_tb) $(PROBE_MODELS) $(call design_files,$(1)) $(call bench_files,$(2)) \
	  +test=keep +period_ns=7.5 > $(3) 2>&1
endef

.PHONY: bench-keep bench-keep-1.7-fails bench-keep-run
bench-keep:
	$(MAKE) release-source RELEASE=r1.8
	$(MAKE) --no-print-directory bench-keep-run SOURCES=build/r1.8 BENCH_SOURCES=build/r1.8 LOG=$(KEEP_CHECKS)/r1.8.log \
	  || { tail -5 $(KEEP_CHECKS)/r1.8.log; echo "FAIL  the keep test did not run on release 1.8"; exit 1; }
	grep -q '^BENCH PASS' $(KEEP_CHECKS)/r1.8.log && ! grep -q '^BENCH FAIL' $(KEEP_CHECKS)/r1.8.log \
	  || { grep -m5 '^ERROR' $(KEEP_CHECKS)/r1.8.log; tail -3 $(KEEP_CHECKS)/r1.8.log; echo "FAIL  keep test on release 1.8"; exit 1; }
	grep -m1 '^summary: test keep' $(KEEP_CHECKS)/r1.8.log

# The simulator's exit status is not the verdict on release 1.7, because a
# failed assertion in its RTL would also set it. The bench must have finished
# with the failing case's words, and the model must agree with the values
# worked out by hand, so that the failure is the design's.
bench-keep-1.7-fails:
	$(MAKE) release-source RELEASE=r1.7
	$(MAKE) release-source RELEASE=r1.8
	status=0; $(MAKE) --no-print-directory bench-keep-run SOURCES=build/r1.7 BENCH_SOURCES=build/r1.8 \
	  LOG=$(KEEP_CHECKS)/r1.7.log || status=$$?; echo "the simulator ended with $$status on release 1.7"
	grep -q '^BENCH FAIL' $(KEEP_CHECKS)/r1.7.log \
	  || { tail -5 $(KEEP_CHECKS)/r1.7.log; echo "the keep test did not fail release 1.7's KEEP after other kernels"; exit 1; }
	if grep -m1 'the model gives' $(KEEP_CHECKS)/r1.7.log; then echo "the model is off the values worked out by hand"; exit 1; fi
	grep -m1 -E 'DRAIN [0-9]+ word 0, bank 0 address 200: expected 0004000400040004 seen 0008000b000b0008 .*written by op [0-9]+ CNN KEEP after a CONV3X3 block 0 column 0$$' \
	  $(KEEP_CHECKS)/r1.7.log
	grep -m1 -E 'DRAIN [0-9]+ word 5, bank 5 address 200: expected 0004000400040004 seen 0006000800080006 .*written by op [0-9]+ CNN KEEP after a CONV3X3 block 0 column 5$$' \
	  $(KEEP_CHECKS)/r1.7.log
	grep -m1 -E 'DRAIN [0-9]+ word 0, bank 0 address 201: expected 0004000400040004 seen 0007000700070007 .*CNN KEEP after a WINDOW block 0 column 0$$' \
	  $(KEEP_CHECKS)/r1.7.log
	grep -m1 -E 'DRAIN [0-9]+ word 0, bank 0 address 202: expected 0004000400040004 seen 0008000800080008 .*CNN KEEP after an EWISE block 0 column 0$$' \
	  $(KEEP_CHECKS)/r1.7.log

bench-keep-run:
	$(call bench_keep,$(SOURCES),$(BENCH_SOURCES),$(LOG))

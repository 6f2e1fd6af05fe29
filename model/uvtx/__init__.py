"""Reference model of the Otisco-UVTX chroma transform and RD cost unit.

The package computes, bit for bit, what the unit sends for a descriptor and its
residual words: block.evaluate_block(desc, regs, words) returns the level/recon beats
and RD results as integers, block.run_stream does the same for a whole stream, and
block.pc_trace exposes every intermediate of one plane-candidate for unit debugging.
derive, quant and rate hold the derivation, quantizer and rate rules, kernels_fwd and
kernels_inv the forward (reference encoder) and inverse (specification) transforms,
whose 1-D kernels can be traced into operation lists with ops.OpRecorder.  The scripts
beside the package check the transform round trip (check_kernels.py) and the negated
clamp of the inverse column ADST (check_negated_clamp.py), measure the datapath
magnitudes (measure_widths.py) and write the testbench vectors under tests/cases
(gen_cases.py, deterministic, so a run reproduces the files exactly).
"""

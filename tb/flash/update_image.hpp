// Size of release 1.1's update bitstream, read by tb/flash/Makefile and tb/top/scenarios.cpp.
// It is the uncompressed ecppack output of the routed seed 1 of 07a33cf.
#pragma once

constexpr int RELEASE_1_1_BITSTREAM_BYTES = 2319467;

# the top after ECO 1: the top's own settings and its partitions' release views, in a build folder of its own
include $(dir $(lastword $(MAKEFILE_LIST)))../tdu_top/config.mk

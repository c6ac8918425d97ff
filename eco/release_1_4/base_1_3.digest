# ==============================================================================
# base_1_3.digest            Base layers of release 1.3
# ==============================================================================
#
# scripts/base_digest.py on build/layout/lugger_wdp.final.def of a clean
# build of release 1.3 (commit 690bffb, run R34). make base-digest compares
# the base layers that this checkout builds with it.

base layers 15dea5fc5df063ca24d1075ce8e1d7b96f2c639b90c298e99294ce9d434401d3  372358 cells, 1204 rows

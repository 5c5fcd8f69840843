# =============================================================================
# bases.tcl : released layouts that a metal-only change starts from
# =============================================================================

# For each release: the commit that builds it, the level that the release's
# make builds it as, its flow folder under the build folder, the grades at
# which its wafers are sold and the SHA-256 of its final DEF. A release
# without a commit is the head's own build, and takes its commit and a folder
# of its own once the head moves past it. A release built from a commit has
# its folder's src for the tree and build for that tree's build folder, so
# its flow folder is FOLDER/build/flow, or FOLDER/build/LEVEL_FOLDER/flow for
# a level that builds in a folder of its own. A release without a level is
# scd, the default of every make. A change on a release is judged at each of
# its grades. A release whose SHA-256 is not entered yet stops its base
# check.
set eco_bases {
    1.4 {
        commit  aaf2728
        flow    base_1_4/build/flow
        grades  {115}
        sha256  345b48e856be562c2fda0f4bb978f046fd97097d24834c04b27b614303191e32
    }
    2.0 {
        commit  2a140e4
        flow    base_2_0/build/flow
        grades  {115 130}
        sha256  c2171d33845f2394ada9bfe2efd15c8416d5410815ae4d39e53548f99f7a5a0b
    }
    2.2-w16 {
        commit  7a63f84
        level   scd-w16
        flow    base_2_2_w16/build/w16/flow
        grades  {115}
        sha256  f6d952f73e6d29c7611e4c72b16ca9f0fe150cc3d3e87e64855b4dd956b29bd7
    }
    2.3-compact {
        commit  d7fe766
        level   scd-compact
        flow    base_2_3_compact/build/compact/flow
        grades  {115}
        sha256  316db5e9d0ac4a330377f84712a077673afa5f3251ddaba68fd8467a4782568f
    }
    2.4-compact {
        commit  2a140e4
        level   scd-compact
        flow    base_2_4_compact/build/compact/flow
        grades  {115 130}
        sha256  dafc8cc01515d0323855869c55c80c68863e41edc75548d0fd66e464aaa4f0a9
    }
    2.5-w16 {
        commit  2a140e4
        level   scd-w16
        flow    base_2_5_w16/build/w16/flow
        grades  {115 130}
        sha256  174159ef0002a9d2ff1a465c15823de7c1b9beaabeb9983d8b21dc90a72e710f
    }
    2.6 {
        commit  {}
        flow    flow
        grades  {115 130}
        sha256  666eebe9bef624d50b8d8db4cdc46604710da0170e5e5dccd0caa203b28f4c96
    }
    2.6-compact {
        commit  {}
        level   scd-compact
        flow    compact/flow
        grades  {115 130}
        sha256  e0113cb000ae5b20eddb137d174275a3e8226838ef6d7d6c73e5ac5f0eefc45f
    }
    2.6-w16 {
        commit  {}
        level   scd-w16
        flow    w16/flow
        grades  {115 130}
        sha256  5c8f83e4a1bc2fdbfe7565c4d37d56171b1f6197aa9ee58761a9bdde828169e5
    }
}

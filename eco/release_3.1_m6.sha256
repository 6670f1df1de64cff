# Revision 3.1 derivative (sar_checker_m6) layout and hand-off views (write
# masks held twice for each half of each memory), from a build of commit
# 0d21c56's files in build/flow_m6 (run build-2.4); its timing views are
# written one corner a run, with each gate input timed on its own. Generated
# by scripts/layout_digest.py (make views release-digest
# LEVEL=sar_checker_m6); GDS without its write dates. make views-check
# LEVEL=sar_checker_m6 compares a build with it.
4496246c6bbc16ece6366c1da8f59d92f5cc924feead104f0bc3b673585f444c  results/ihp-sg13g2/sar_checker/base/6_final.def
42e8e545b875160ca14ed18c901688d63eabd574a6dfcc80a36958af93283685  results/ihp-sg13g2/sar_checker/base/6_final.odb
cc7e5fc867e5d9aacaffdb8bad591934ac3451aa80f4e4065973ae59048c6ce6  results/ihp-sg13g2/sar_checker/base/6_final.v
85fc87164b1dde1fc128a26fae4a671772aa524662907c76eb6e11cfed9daa52  results/ihp-sg13g2/sar_checker/base/6_final.spef
6e43a248e8ff04c76335355b96b18ea21976a07e46af05ff289bc7396185af5e  results/ihp-sg13g2/sar_checker/base/6_final.gds
6e43a248e8ff04c76335355b96b18ea21976a07e46af05ff289bc7396185af5e  views/sar_checker_m6.gds
cc7e5fc867e5d9aacaffdb8bad591934ac3451aa80f4e4065973ae59048c6ce6  views/sar_checker_m6.v
85fc87164b1dde1fc128a26fae4a671772aa524662907c76eb6e11cfed9daa52  views/sar_checker_m6.spef
847d9c3f66f37a76e0de3af9e68c47dfdde2a39ac76de514af3712207266b4ec  views/sar_checker_m6.lef
aeb96111dd5422a6075b1d0af9a6f58feb55eb3b81d7ec2fb61a311296d63b00  views/sar_checker_m6_pins.txt
c25a213c67456134081185e20ec4722bb97fd6af2839a9db7623d389f1461508  views/sar_checker_m6_slow.lib
9ee99cc39026bbc925d57d63c439c6752dda697753d154d466c31c43106e2ecb  views/sar_checker_m6_typ.lib
2cece809d16bb4aba23349a96f4674b20d8ddf99ad5c71d2e9045f11e146968f  views/sar_checker_m6_fast.lib
3cb5cf0e5ea0d53aab4db093f37d6024e9a1637b5e6a9cf5d949678ca3ea2ca0  views/sar_checker_m6_func.sdc
1fbcaa490e3758b595ce973eb596a6ef4ff93fd3205df20da4982224df5618b3  views/sar_checker_m6_shift.sdc
f0ddcf1d3c0e23cc84b28c6bdbcfceba8e408ca7a12c9a6c76d970e14e3a436a  views/sar_checker_m6_capture.sdc

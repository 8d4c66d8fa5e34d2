524cddbc1b8afde2da3d84011c84e3dfc24d0b21  build/flow/final.def

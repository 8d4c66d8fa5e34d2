464fe3762aee220b436b5c1d0152d50f421a4135  build/eco/layout/final.def
8828d583680a749b6e7486ff321e3bf6c37db674  build/eco/layout/final.v

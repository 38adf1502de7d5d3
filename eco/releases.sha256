96883cb9fae2e1429320109f6bc1f262872bc8466d350174d7df6ad4eb1e9ef6  build/harq_combiner/6_final.def
cdf02a5a88e53037443fb6a75221568f49baa2161e6e476cc396b4076188d770  build/harq_combiner_eco1/6_final.def
274b50741fd7c001d32752db99fff28955fccd33fb473590ed4a03d21ea9f3c9  build/harq_combiner_eco2/6_final.def
8a7fd91a306e9158fb0a3affebd4f5d583e34333de2fac9dd378d0a75a82edda  build/harq_combiner_eco3/6_final.def
5cf098b339ac5d42f81abe5bf85761f4a2262c7cdb382f03b716ea9a2b3b1e93  build/harq_combiner_eco4/6_final.def

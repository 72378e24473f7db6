5fe2e9f0ad2324a2d61d68ddc7344b4cd654120ce68bc6d41ef2883ec5015b2e  build/lane_eco1/6_final.def
6102a001f11d6adad27d5270069596a7f8b075c5c90beac508ac405ef7c86f04  build/top_eco1/6_final.def

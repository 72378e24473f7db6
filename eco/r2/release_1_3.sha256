42ccc15290bc3c3d6090855eaab88d212e7e76b80f4c17575b1bab6522e452db  build/top_eco2/6_final.def
5fe2e9f0ad2324a2d61d68ddc7344b4cd654120ce68bc6d41ef2883ec5015b2e  build/lane_eco1/6_final.def

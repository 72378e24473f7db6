45c30b0c942b02f592e138cae54ae8a99d3a9bf1567b54a56241503a3b8ba913  build/lane/6_final.def
6102a001f11d6adad27d5270069596a7f8b075c5c90beac508ac405ef7c86f04  build/top/6_final.def

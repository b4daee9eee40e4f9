commit bb2bbddd138e8e946476bd4054f2119084180162

       bytes  sha256                                                            file
   129737810  7320562dc87ff51f1934e4d78f54825f5d709b1d2113e4e045028d38c47028c8  eq_group.gds
      299300  66136b292f2a44fad9fcb689468156671281963d5dd8d08d88365db5a918da23  eq_group.lef
     2253491  1c24ae54930a4b9cfd8aad70a7e1a1f89ff7172d263d9f9ed87f7ffe16fd8358  eq_group_SS.lib
     2238041  4c9ed71cc79d170ba118043cc6b5aeb2cde7cee7a2a392407da40b43ba1c38a6  eq_group_TT.lib
     2240227  fae9526e986aae9a15004cecd9a738b1d3ecbc15b0c0af5a104e58bd2f1072ba  eq_group_FF.lib
     1225522  e2fb70c7fa92ae37b5e08c6e78c258de59c7b6ddb8a1978d4c3c71187c18a3ec  eq_group.v
    35434013  8dd7127adcc44d2b252dc70cf0cfed444e17a9413572b1a71bdd4e31cb1559d5  eq_group_SS.spef
    35434013  8dd7127adcc44d2b252dc70cf0cfed444e17a9413572b1a71bdd4e31cb1559d5  eq_group_TT.spef
    35434013  8dd7127adcc44d2b252dc70cf0cfed444e17a9413572b1a71bdd4e31cb1559d5  eq_group_FF.spef
      354143  0f5386c9daec705289fd1d0698ed7c64415885e9847dc606bee24f1e1590bcc4  eq_group_func.sdc
      354148  202d9e5776aa59b91600eccd7d1bdab81ea37cd4aee551cf881a737f1fe17993  eq_group_shift.sdc
    58088052  83b270ff1e3583a0a575895471290ee5f2e75b359de48dbe35f8663d8ff3587b  subcarrier_eq/subcarrier_eq.gds
       33367  28b01ae96e0201671bf9e4f2a578376db9bdff0e324c982179d78d4b3931aa4c  subcarrier_eq/subcarrier_eq.lef
     7632464  526f5bc5d93d1424b52f490860e0a6a24869ceb5a2d745b2075b70daf90cf864  subcarrier_eq/subcarrier_eq.v
      522172  45f5bba29b962bfc7ca3809fd64d106e2404d8a6341e8223e9ecddd4e51d4adc  subcarrier_eq/subcarrier_eq_SS.lib
      524323  93376f49051349946357bf77203fe4dcc3f3d233b7d7f51bc2b30ee1826d1190  subcarrier_eq/subcarrier_eq_TT.lib
      530422  61596e4b16d8518f86e6a0ff8b315da128c1747cca2521c5c6c5df26bac6add1  subcarrier_eq/subcarrier_eq_FF.lib
       93106  6c34ed6a8b66905b4d150ee56e5a0ee0de5dbb9d130b3fc3a08fad221a9dc7b2  subcarrier_eq/subcarrier_eq_func.sdc
       93108  bf16d6bf158ddf3f52eb16c9c21f4e5b67dad4dae2206efae4dfb3ffca37bb1c  subcarrier_eq/subcarrier_eq_shift.sdc
    59916221  fcfe52bee0fbd2764101890f31e0b2c4494eb7a8d0440787eaa684e58e6b4519  subcarrier_eq/subcarrier_eq_SS.spef
    59916221  fcfe52bee0fbd2764101890f31e0b2c4494eb7a8d0440787eaa684e58e6b4519  subcarrier_eq/subcarrier_eq_TT.spef
    59916221  fcfe52bee0fbd2764101890f31e0b2c4494eb7a8d0440787eaa684e58e6b4519  subcarrier_eq/subcarrier_eq_FF.spef
       17199  04e7e9e771534e887c774ced6a8bec18f91ce4fd39d7444513d60a1dff7249a0  subcarrier_eq/subcarrier_eq_spares.txt
       24147  e6af74d9150187a87ee0ca015b073b4b2e03ea2a756ab4ec7b881c146a31794e  eq_group_spares.txt

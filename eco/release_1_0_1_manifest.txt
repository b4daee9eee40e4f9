commit 3baae1b05589d08992eeaaccb64b5e59df715db3

       bytes  sha256                                                            file
   129239518  f93aca85f68e5244f5bb1bb74bf227adb147f727fdef1ef018c07c434fded534  eq_group.gds
      299300  66136b292f2a44fad9fcb689468156671281963d5dd8d08d88365db5a918da23  eq_group.lef
     2254208  e3f197be605db5dce3073c69c97b0efc9db9b6aca5d82341fee8fe346d8e1757  eq_group_SS.lib
     2238417  8a27272ec75af64858822f1d26455f311e3b80bd0e2a84582109e093cbb83129  eq_group_TT.lib
     2240390  4acb810639484f56d7fb3b2a06aa01e16ab44d79b48e58ebf24645af1fbc3f58  eq_group_FF.lib
     1187528  299319c69e74fb627506162e25b7f98cb36d3cf7f028168853c09915c67ba2fe  eq_group.v
    31863786  31d9621590e2cfe96bfa6b8e52b4d2ca4d69057f18ba763660c6a5c3b125d090  eq_group_SS.spef
    31863786  31d9621590e2cfe96bfa6b8e52b4d2ca4d69057f18ba763660c6a5c3b125d090  eq_group_TT.spef
    31863786  31d9621590e2cfe96bfa6b8e52b4d2ca4d69057f18ba763660c6a5c3b125d090  eq_group_FF.spef
      354143  0f5386c9daec705289fd1d0698ed7c64415885e9847dc606bee24f1e1590bcc4  eq_group_func.sdc
      354148  202d9e5776aa59b91600eccd7d1bdab81ea37cd4aee551cf881a737f1fe17993  eq_group_shift.sdc
    57640490  1ccce822a86a8d2d251d02f27eeda16ff9aeeb6dbed210ae92f76c58be6f3267  subcarrier_eq/subcarrier_eq.gds
       33367  28b01ae96e0201671bf9e4f2a578376db9bdff0e324c982179d78d4b3931aa4c  subcarrier_eq/subcarrier_eq.lef
     7589317  5fcbb78ba22f40cd764aafbbedf17f93453bc8678bcdc0bcc8790940202b1385  subcarrier_eq/subcarrier_eq.v
      521877  666355ad4e1aca6f0ada9dfc32996f1e69f230c15ea9315e83acc68d5945faa0  subcarrier_eq/subcarrier_eq_SS.lib
      524398  70d58acd7b1579166058a86e6c4ede7a8002b9e7938540137d1121a5ad261b5f  subcarrier_eq/subcarrier_eq_TT.lib
      530781  d752fa693c8e660e7ac3c375e2f856f949b666bfc2b419c356e641c4d70cef5d  subcarrier_eq/subcarrier_eq_FF.lib
       93106  6c34ed6a8b66905b4d150ee56e5a0ee0de5dbb9d130b3fc3a08fad221a9dc7b2  subcarrier_eq/subcarrier_eq_func.sdc
       93108  bf16d6bf158ddf3f52eb16c9c21f4e5b67dad4dae2206efae4dfb3ffca37bb1c  subcarrier_eq/subcarrier_eq_shift.sdc
    34464500  cc376fb9627db8606ec9f02b9933bb1ad31297f5e2ad7fb7235fd3cf51df68d9  subcarrier_eq/subcarrier_eq_SS.spef
    34464500  cc376fb9627db8606ec9f02b9933bb1ad31297f5e2ad7fb7235fd3cf51df68d9  subcarrier_eq/subcarrier_eq_TT.spef
    34464500  cc376fb9627db8606ec9f02b9933bb1ad31297f5e2ad7fb7235fd3cf51df68d9  subcarrier_eq/subcarrier_eq_FF.spef

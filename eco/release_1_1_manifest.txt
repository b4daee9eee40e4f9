commit 6227e6311a153a8094d66bff7374cad2e73d028d-dirty

       bytes  sha256                                                            file
   129600810  ca14c969f8776add239f7653615347427a524847b5a6e8573e900bb467be2a9b  eq_group.gds
      299300  66136b292f2a44fad9fcb689468156671281963d5dd8d08d88365db5a918da23  eq_group.lef
     2254176  787a39d05c64fefc6af1cac3f1e9f8dac73d8b14fc1f860d27dfd423bb9251e1  eq_group_SS.lib
     2238448  39e4d0df18a11fa5f10b33e3d9aeda7dd8d482082346542896e5bfac1f9f1dca  eq_group_TT.lib
     2240331  fa5343a5311cb86bfeb25e9f77dbc3829b0d3051de631781f71d1fa921f6c1fc  eq_group_FF.lib
     1187528  299319c69e74fb627506162e25b7f98cb36d3cf7f028168853c09915c67ba2fe  eq_group.v
    35279529  6facc1b53c7a4f44eca18c6e4dc7728c330f9649ccddbe30323e13af4df7400a  eq_group_SS.spef
    35279529  6facc1b53c7a4f44eca18c6e4dc7728c330f9649ccddbe30323e13af4df7400a  eq_group_TT.spef
    35279529  6facc1b53c7a4f44eca18c6e4dc7728c330f9649ccddbe30323e13af4df7400a  eq_group_FF.spef
      354143  0f5386c9daec705289fd1d0698ed7c64415885e9847dc606bee24f1e1590bcc4  eq_group_func.sdc
      354148  202d9e5776aa59b91600eccd7d1bdab81ea37cd4aee551cf881a737f1fe17993  eq_group_shift.sdc
    58001782  042b4221db89eb6dc65e4608f2f394dae9491cd5e3bd8a0886b78c089b6cd259  subcarrier_eq/subcarrier_eq.gds
       33367  28b01ae96e0201671bf9e4f2a578376db9bdff0e324c982179d78d4b3931aa4c  subcarrier_eq/subcarrier_eq.lef
     7604800  e038af30cbde6330b969e105014d5a565abe319a202cf4dbf2059482bb686cd8  subcarrier_eq/subcarrier_eq.v
      522132  7aaa5b132d88e788b391aa7b4f87065eb89ccd49c90a9573a80ced8578452f03  subcarrier_eq/subcarrier_eq_SS.lib
      524343  5e8225d409e3e08614c64b8a3d5c2461d1211d120cc6c5ca19d31ec0917799b0  subcarrier_eq/subcarrier_eq_TT.lib
      530405  6d4705fa5f5c2c5a0f8b3a14f708c8773b30a9a6d0b24b96a56a92215859ecbe  subcarrier_eq/subcarrier_eq_FF.lib
       93106  6c34ed6a8b66905b4d150ee56e5a0ee0de5dbb9d130b3fc3a08fad221a9dc7b2  subcarrier_eq/subcarrier_eq_func.sdc
       93108  bf16d6bf158ddf3f52eb16c9c21f4e5b67dad4dae2206efae4dfb3ffca37bb1c  subcarrier_eq/subcarrier_eq_shift.sdc
    59748674  1c502313d549bf0e599737c8758ff28d616cbe23fd7848dd2c964042d18adc74  subcarrier_eq/subcarrier_eq_SS.spef
    59748674  1c502313d549bf0e599737c8758ff28d616cbe23fd7848dd2c964042d18adc74  subcarrier_eq/subcarrier_eq_TT.spef
    59748674  1c502313d549bf0e599737c8758ff28d616cbe23fd7848dd2c964042d18adc74  subcarrier_eq/subcarrier_eq_FF.spef

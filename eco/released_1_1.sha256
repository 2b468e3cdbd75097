b02839ba9edeae956849f5d4daf3b5f1bec189557dccaca6877ed4787f65024d  build/flow/6_final.odb
53e3cf6c48ca2b26125b8a61ae390cb4fffebb285e75cc6c4ffac6a0c9548382  build/flow96/6_final.odb

596175a4311ab213b2da0d927b6576c55f3d17c3da5974f053edf40d6c457e3d  build/flow/6_final.odb
910555549ee4022c84f6970291b120cb80aba502ed86bbe596eda30bb6ed4233  build/flow96/6_final.odb

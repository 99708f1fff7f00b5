# supply fed at the M6 block pins, SRAM power set with the locked limits
[power]
mode = "func"

# cells that the platform bars, and the plain flops that scan replaces
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFHQN* DFFL* DFFASRHQN* DHL* DLL*}

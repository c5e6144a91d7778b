s/if position\.index = RING - 1 then/if position.index = RING - 2 then/

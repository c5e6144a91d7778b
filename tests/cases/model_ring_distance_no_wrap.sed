s/(a\.wrap != b\.wrap ? RING : 0)/(a.index < b.index ? RING : 0)/

# clock tree budgets in ns: spread of the clock pins and mean arrival at the registers
# the typical and fast figures scale the slow one by the clock buffer's delay ratio
# (0.56 and 0.38); the fast skew is held to the tree stage's hold margin instead
set clock_budget {
  core_clk {slow {skew 0.50 latency 3.50} typical {skew 0.28 latency 1.96} fast {skew 0.15 latency 1.33}}
  hclk {slow {skew 0.80 latency 6.00} typical {skew 0.45 latency 3.36} fast {skew 0.15 latency 2.28}}
}

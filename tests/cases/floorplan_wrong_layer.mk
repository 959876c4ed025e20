# partition signals routed one layer above the plan's Metal5
export MAX_ROUTING_LAYER = TopMetal1

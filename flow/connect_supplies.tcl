# cells added by repair have no supply connections until the global rules run again
global_connect

run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
place-01,worktree,place,-33.7,-87.0,18.9,,,7387.5
place-02,worktree,place,37.8,0.0,18.8,0.0985,,7397.3
place-03,worktree,place,-20.5,-42.7,18.8,0.0985,,7403.8
place-04,worktree,place,-10.5,-20.5,18.9,0.0995,,7462.6
place-05,dfd78cd,place,105.4,0.0,19.0,,,8856.8
